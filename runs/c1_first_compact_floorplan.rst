c1: the first floorplan of release 1.4
======================================

Run c1 is the level ``let_builder_compact`` as built by ``make compact-gds`` from the inputs of
commit b8fdd7c: release 1.3's sources in the 80% outline, the queue halo to halo against the
east pair, and every pin mapped from the routed 1.0 layout. The floorplan and placement came
before the plan's text in the specification was committed, so the plan's budget by region was
set against these placed figures rather than ahead of them. The flow took about 4 minutes on
8 threads.

=====================================  ======================  ======================
figure                                 c1                      release 1.3 (lp3)
=====================================  ======================  ======================
die                                    148.788 by 223.182 um   166.352 by 249.528 um
die area                               33,206.8 um2            41,509.5 um2
core                                   146.772 by 219.240 um   163.836 by 247.320 um
utilization at the floorplan           57.8%                   46.0%
placed instances (sign-off count)      42,666                  43,018
placed setup at SS, ideal clocks       +20.7 ps                +29.2 ps
edges over the reserve, global route   138, 3 tracks at most   10
edges over capacity                    0                       0
wire length                            436,296 um              447,470 um
=====================================  ======================  ======================

The floorplan check passed with every pin in 1.0's edge, layer and order. Placed density by
region (``make compact-budget``, padded area) stayed under the placer's 62% everywhere: middle
band 47.5%, north gap 53.2%, pocket above the queue 55.4%, queue pin channel 40.4%, stage
regions 26.0% and 23.5%. Half of the lanes (852 of 1,677 um2) and most of the intake went to
the north gap, as the plan expects.

Global routing put 138 gcell edges over the 25% reserve, 115 after its repair, all
horizontal and up to three tracks over, none over capacity. 106 of them lay at the inner
edge of the stage 2 region (x 120 to 140 um, y 100 to 130 um), and their nets were the
``result_out`` nets. SDFHx1 has only QN, so an inverter and the port buffer stand between each
stage 2 register and its pin. Neither belongs to the fenced region, and both were placed at its
inner edge, 20 um from the pins, so each bit crossed the region three times on the band's
horizontal tracks instead of once. In release 1.3 the band was 79 um tall and held that. Eight
more edges lay at the queue's pin column (x 60 to 70 um, y 20 to 50 um).

Detailed routing ended with no violation. After the ECO stage the flow read +44.0 ps setup
and +10.5 ps hold. The whole sign-off gave 29 checks passed and failed only ``record``, since
``runs/signoff.csv`` had no row for the level yet:

=====================  ====================
figure                 c1, sign-off
=====================  ====================
setup SS / TT / FF     +56.5 / +258.8 / +325.3 ps
hold FF                +9.1 ps
shift setup SS         +7.73 ns
clock latency, skew    223 ps, 20.7 ps
power at TT            39.21 mW
static drop            0.55% (3.9 mV)
=====================  ====================

The own checks were stopped after the clock check (SS insertion 229.4 ps, pass), because the
next run was built beside them. The fix for the next run (c2) puts the inverters and port
buffers between the stage 2 registers and their pins into the stage 2 region.

c3: release 1.4 in the 80% outline
===================================

Run c3 is the level ``let_builder_compact`` as built by ``make compact-gds`` from the inputs of
commit 2c14558: c2 with the clock stage's gate clearance measured from the gate's far side and
the ECO stage's separation of abutting clock cells. The flow took about 5 minutes on 8 threads.
In the ECO stage's pin-access session the first round moved two leaf buffers 2 um clear of
the gates that drive them, and the third round found no clock wire off a footprint.

The whole sign-off with ``--record`` (20 min, with the own checks beside it) ended::

    PASS  frozen       2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS let_builder_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Area and routing
----------------

=====================================  ======================  ======================
figure                                 c3                      release 1.3 (lp3)
=====================================  ======================  ======================
die                                    148.788 by 223.182 um   166.352 by 249.528 um
die area (goal at most 33,208 um2)     33,206.8 um2            41,509.5 um2
core                                   146.772 by 219.240 um   163.836 by 247.320 um
macro area                             12,879.7 um2            12,879.7 um2
cells and taps at the floorplan        5,724.3 um2             5,758.9 um2
utilization at the floorplan           57.8%                   46.0%
cell area after routing (sign-off)     6,253 um2               6,291 um2
utilization after routing, macros in   59.5%                   47.3%
placed instances (sign-off count)      42,519                  43,018
spare groups, cells                    141, 635 (1.5%)         107, 482 (1.1%)
edges over the reserve, global route   16 (12 after repair)    10
edges over capacity                    0                       0
wire length                            422,645 um              447,470 um
=====================================  ======================  ======================

Wire by layer after routing (um): M2 51,559, M3 77,436, M4 101,518, M5 65,430, M6 96,620,
M7 29,505. The edges over the reserve, all horizontal and one track over, lie at the queue's
pin column (10 of 12, x 60 to 70 um, y 20 to 50 um), where the 512 data pins sit one per M4
track, and two in the north gap. The queue channel itself was not over its reserve on its
vertical layers, which answers finding A-4.

Placed density by region (``make compact-budget``, padded area) against the plan's budget:

========================  ========  ================  ================  ========
region                    rows um2  placed, density   routed, density   budget
========================  ========  ================  ================  ========
middle band               5,227     2,339, 44.8%      2,432, 46.5%      52%
north gap                 4,073     2,010, 49.4%      2,159, 53.0%      56%
north pair channels       2,184     562, 25.7%        596, 27.3%        16%
south pair channels       2,177     76, 3.5%          78, 3.6%          5%
pocket above the queue    1,009     560, 55.5%        583, 57.8%        59%
queue pin channel         603       227, 37.6%        244, 40.5%        45%
stream strip              622       105, 16.9%        105, 16.9%        19%
stage 1 region            893       231, 25.8%        355, 39.8%        26%
stage 2 region            893       262, 29.4%        266, 29.8%        30%
========================  ========  ================  ================  ========

Every region stayed under the placer's 62%. The north pair channels took twice their budget,
the bank muxes, status and register bank beside the record pins, which the band and the
north gap gave up. Hold repair at the result bus inputs added about 120 um2 of buffers to the
stage 1 region after placement.

Timing and clock
----------------

=============================  ============================  ============================
figure                         c3, sign-off                  release 1.3 (lp3)
=============================  ============================  ============================
setup SS / TT / FF             +64.8 / +269.4 / +336.4 ps    +57.9 / +235.4 / +311.7 ps
hold FF / SS                   +8.2 / +26.1 ps               +10.6 ps (FF)
shift setup SS                 +7.64 ns                      +7.70 ns
clock latency, skew            214 ps, 23.2 ps               224 ps, 22.2 ps
=============================  ============================  ============================

Placed setup at SS with ideal clocks was +36.6 ps, +48.2 ps at global route, and +58.4 ps with
+8.2 ps hold after the ECO stage. The own clock check with the macro pins behind their gates
gave skew and insertion of 36.8 and 221.8 ps at SS, 26.8 and 166.3 ps at TT and 23.6 and
136.2 ps at FF.

Power and drop
--------------

Workload power at TT is 39.16 mW against the goal of 45 mW (release 1.3: 39.25 mW), 30.71 mW of
it in the macros with the allowance, 1.76 mW in the clock tree. The static drop is 3.5 mV,
0.50% (1.3: 0.54%). The own idle estimate (``make compact-idle``) gave 3.7 mW of Liberty power
and 31.2 mW with the allowance (1.3: 3.8 and 31.3 mW).

Own checks
----------

``make compact-checks`` passed every check on the routed database: clock (above), SLVT 1.9%,
rules (a), (b) and (c) with no miss, scan shift through eight chains of 1,085 flops, the
four-state check, the floorplan check held to the level's plan (utilization 57.82%, die area,
queue channel 14.49 um, every pin in 1.0's edge, layer and order) and its spoiled case, the
placed and final netlists EQUIVALENT to the 1.3 RTL, the gate checker over 12 bench runs, the
counter checker, the gate tree check (8,716 flops, 10 macros, 74 gates, 0 failed) and the -bad
case of each.

Coverage is 100% of lines and 95.3% of branches, as for release 1.3, and the mutant check caught
28 of 30 and 18 of 20 with the survivors of release 1.3 (numbers 10, 12, 92 and 100).

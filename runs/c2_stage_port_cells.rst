c2: the stage 2 port cells in their region
==========================================

Run c2 is c1 with the inverter and the port buffer of every ``result_out`` bit placed in the
stage 2 region (``REGION_PORT_CELLS``). The floorplan adds the 513 inverters between the stage 2
registers and their ports to the region, and placement adds the 513 port buffers once
``buffer_ports`` has made them. The region's cells then need 29% of its rows against the 25%
that its partial blockage allows, and global placement stopped on the first try with the
region 102% full. The blockage over the stage regions is therefore 35% at this level
(``STAGE_DENSITY``), which leaves the region at an eighth of the core width and keeps the
registers spread.

=====================================  ======================  ======================
figure                                 c1                      c2
=====================================  ======================  ======================
placed setup at SS, ideal clocks       +20.7 ps                +36.6 ps
stage 2 region density, placed         23.5%                   29.4%
edges over the reserve, global route   138, 3 tracks at most   11, 1 track
the same after the repair              115                     10
edges over capacity                    0                       0
setup and hold at global route         +35.5 / +9.4 ps         +23.0 / +8.0 ps
wire length after routing              435,377 um              419,685 um
setup and hold after the ECO stage     +44.0 / +10.5 ps        +38.1 / +7.7 ps
=====================================  ======================  ======================

Wire by layer (um): M2 51,212, M3 78,115, M4 101,464, M5 64,653, M6 96,116, M7 28,123. The
edges over the reserve at the stage 2 region are gone. The ten that remain lie at the queue's
pin column (x 60 to 70 um, y 20 to 50 um), one track over, where the queue's 512 data pins sit
one per M4 track. Release 1.3 had ten such edges too, seven of them by the stream pins.

The ECO stage's pin-access session stopped on its first try. A leaf buffer and the clock gate
that drives it (``g_lane[3].u_lane.u_square_gate``, sized to ``ICGx8DC``) both had wire off
their footprints and were moved two sites towards each other, onto one spot, and the
legalizer, holding both firm, failed. With ``ECO_SEPARATE_MOVES`` the first of such a pair
stays for the round. The session then ran its three rounds without converging, and the own
rule check (a) failed on 8 wires of three nets:

- ``_10045_`` and ``_10036_``: a clock gate and one of its leaf buffers abut, and the router
  joined their pins on M2 to M4. The clock stage moves a gate's buffer 2 um away only where it
  is the gate's single load, and measures the 2 um from the gate's origin, which for a 2.6 um
  ``ICGx8DC`` leaves the buffer abutting it.
- ``clknet_0__10016_``: a via stack off the footprint of its buffer after the third round.

The own clock check passed (SS skew 38.3 ps, insertion 223.1 ps; TT 27.3 and 166.7 ps; FF 22.9
and 135.3 ps), and so did SLVT (4.4%) and rules (b) and (c). No sign-off was run on c2.

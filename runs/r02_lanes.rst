r01 and r02: first placement and the choice of LANES
====================================================

The first full RTL was synthesized and placed with ``LANES`` = 4 (r01), and again with the
default changed to 6 in a copy of the same commit (r02). Both runs took the flow from
synthesis through scan swap, chain stitching and detailed placement, about a minute each.

======================================  ============  ============
figure                                  r01, LANES 4  r02, LANES 6
======================================  ============  ============
cells at synthesis                      25,450        31,377
registers (scan twins)                  7,412         8,680
core                                    159.2 x 240.8 163.8 x 247.3
utilization at the floorplan            46.0%         46.0%
placed instances (no taps)              28,213        34,844
worst setup slack at SS, placed         +43.7 ps      +52.7 ps
TNS at SS, placed                       0             0
SLVT share                              1.5%          3.2%
======================================  ============  ============

Each lane adds about 2,300 cells at synthesis and about 3,300 placed instances with its
buffers. The specification asks for the value from 3 to 6 that comes nearest 48,000 placed
instances. Taps (about 6,000), the clock tree and the hold buffers at the macro inputs still
come on top of the placed count, but no count within the range reaches 48,000, so the largest
value, 6, is the nearest. ``LANES`` = 6 gives each lane a queue of 8 flits in the queue macro,
which the take rule of the sender allows for (a lane's credits can exceed its queue depth).

The worst paths of both runs start at the walker's pass-buffer select and end at the lanes'
distance registers: two buffers to 48 loads, nine levels of box select and compare, and a
ripple of twelve full adders (r01: arrival 1,055 ps). They meet, so the RTL was not changed.

Not run here: the clock tree, routing and hold with propagated clocks.

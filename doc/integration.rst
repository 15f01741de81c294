let_builder integration notes
=============================

``let_builder`` is delivered as a hardened block: a routed database, its GDS and the hand-off
views that ``make views`` writes to ``build/flow/views`` (abstract LEF, Liberty at SS and FF,
SPEF at both corners, netlist and constraints). Ports, budgets and registers are given in the
*let_builder interface*. The rules below bind the chip around the block.

Outline and pins
----------------

==========================  ====================================================================
item                        value
==========================  ====================================================================
die                         166.352 by 249.528 um (2 wide by 3 tall), core 163.836 by 247.320 um
west edge                   ``result_in_*`` on M4 and M6, bits alternating, in a band at mid-height
east edge                   ``result_out_*`` at the heights of the matching input bits
south edge                  ``stream_*`` on M5, within 10 um of the queue macro's sides
north edge                  ``load_*``, ``pass_*``, ``ahb_*``, clocks, resets and ``scan_*`` on M5
signal layers               M2 to M7 inside the block, nothing above M7
supply                      ``VDD`` and ``VSS`` on M9 straps of 1.6 um at a pitch of 21.6 um
==========================  ====================================================================

Every fifth M7 track across the block, 520 tracks at 0.32 um, is kept free of any shape, supply
included, for the chip's own nets. The chip may route over the block on those tracks and on M8
and M9 between the block's straps.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` enter at the middle of the north edge, where the root buffers of
both trees stand. The block's core tree has about 207 ps of latency at SS from the pin (sign-off
run r05), which the top-level tree must allow for at the port registers of the neighbours. In
``shift`` both pins must carry the same tester clock.

The network interface, the sequencer, the tree-build block and the neighbours of the
force-result bus must be reset with the core domain, by the same ``core_rst_n``, because a core
reset empties the block's queues and clears its credit counters. After a core reset the network
interface must return its credits (up to 16 a lane) as one-cycle pulses on ``stream_credit``. It
may start in the first cycle after the reset ends, and it must return each lane's credits
without waiting for flits of another lane. ``core_rst_n`` and ``fabric_rst_n`` are released on
an edge of their own clock and held for at least 16 core cycles and 8 fabric cycles, as the
specification derives. Their func input budgets are 590 ps and 800 ps.

Power
-----

The sign-off command's drop analysis fed the grid at the M9 pins with ideal supplies and found
1.79% of static drop at the typical corner, with 3 mW for each 256x128 and 64x256 macro and
0.5 mW for the stack. The requirements share the 3% limit between the levels, because their
drops add, so the chip's own grid down to the block's M9 pins has the remaining 1.2% at the
block's power of 65 mW.

Test
----

Eight scan chains of 1,085 flops run from ``scan_in[7:0]`` to ``scan_out[7:0]``. ``scan_en``
must be low in func. The chains end on fabric flops, and the only shift path between the two
clock trees runs from core to fabric. ASAP7's scan flops have only an inverted output, so every
chain inverts (an odd number of inversions along each chain), which the test patterns must
allow for.

Known limits of the views
-------------------------

The fakeram macros have typical timing views only and no layout, so timing through them and the
power figures are estimates, and DRC and LVS take them as their LEF pins. The block's Liberty
models are written from constraints without the driving cell of the clock ports, one corner a
session.

r07: the leaf level without clock gates, and stubs that reach one pin
=====================================================================

A fresh read of the changed plan found that a net driving a clock gate, or a buffer beside some
sinks, counted as a leaf net, and that two stubs over abutting cells could join them on M2. The
specification, the rule check and the flow's walk now take a leaf net as one that drives
register and macro clock pins only, and a stub as a group of M1 to M4 shapes that reaches
exactly one pin with at most 0.5 um of wire, over that pin's cell. The nets above the leaf level
rose from 52 to 62. The layout of commit a8d6c29 routes the ten new ones on M5 to M7 as well.

Rule (a) then found 3 misses, each an M3 via landing of 21 to 33 nm that the router placed on the
M3 track just beside a clock buffer's west edge, where the pin starts 18 nm inside the cell::

    miss: clknet_3_9__f_core_clk M3 (97668 101619) (97686 101646), 0.027 um, off the footprint of its pin's cell
    miss: clknet_leaf_7_core_clk M3 (112464 162867) (112482 162900), 0.033 um, off the footprint of its pin's cell
    miss: clknet_0__10003_ M3 (62244 179856) (62262 179877), 0.021 um, off the footprint of its pin's cell

Two attempts on these did not help. Keeping the vias inside the pins up to M3 in the detailed
router changed no wire. Moving every tree cell at the clock stage to a site where an M3 and an
M5 track both cross each of its pins left 8 misses, because a root buffer then came back into
its clock gate's routing cell. Both were taken back. The fix that held is in record r08.

=============================  ==========================  ==========================
figure                         r06 (r07 definitions)       r07
=============================  ==========================  ==========================
nets above the leaf level      62                          62
rule (a) misses                80                          3
edges over the reserve         5                           2
setup, func, SS                +72.8 ps                    +73.5 ps
hold, func and shift, FF       +7.6 ps                     +7.6 ps
sign-off                       PASS                        PASS
=============================  ==========================  ==========================

The whole sign-off of r07 (commit 38e5362, layout of a8d6c29) gave SIGNOFF PASS with the new
bench runs, and every own check passed but rule (a).

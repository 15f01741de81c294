lp2: a clock net above the leaf level without M5 to M7 wire
===========================================================

Run lp2 is lp1 with the result entries as registers of their own gate blocks (commit
28f8341). Synthesis and placement ran again (placed setup at SS +29.2 ps); the flow read
+44.4 ps setup and +8.6 ps hold after the ECO stage. The sign-off's rtl check now passed (6 of 6
items), and so did every check up to gatesim, when the run was stopped because the own rule
check had failed on the same layout::

    miss: clknet_2_2__f_core_clk has no wire on M5 to M7
    miss: clknet_2_2__f_core_clk M2 (79128 189036) (79200 189054), 0.072 um, joins 2 pins below M5
    miss: clknet_4_3__f_core_clk has no wire on M5 to M7
    (a) misses: 4, FAIL

Each of the two nets joins a tree buffer to the one leaf buffer that it drives, and the tree
builder had placed the two cells side by side, so the router joined their pins with 0.07 um of
M2. The clock stage already moves a gate's single root buffer 2 um away for the same reason.
Fix: with ``CLOCK_MOVE_BUFFERS`` set, which the 1.3 level sets, a tree buffer that drives one
buffer alone is treated the same way (commit 54562d3, run lp3). The 1.0 layout rebuilt
with the changed clock stage and the setting unset equals its DEF from before the change.

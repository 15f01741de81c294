r06: clock nets above the leaf level on M5 to M7, spare cells
============================================================

Run r05 left rule (a) of the rule check with 30 wire pieces on M2 to M4 among the nets above
the leaf level. The routed database and the guides showed three causes. A clock gate and the
root buffer of its tree stood in one routing cell, where the global router gives a link no guide
on M5 to M7, so the detailed router joined them on M2 and M3 (seven nets). Trunk buffers whose
pins stood under M4 and M5 crowded by signal wires reached M5 off the cell, with M4 jogs of up to
1.25 um. Most of the other pieces were via-stack jogs of 20 to 60 nm over the cell, which the old
wording of the stub allowance (touching a pin) did not cover.

The layout of commit 07f1c85 moves each such root buffer 2 um from its gate and every tree cell
clear of the M5 straps at the clock stage, keeps the nets above the leaf level to M5 to M7 and
routes them first. The specification now states the stub allowance in terms of pin access. The
same run carries the spare cells (107 groups, 482 spare cells and 107 tie cells) and stream pins
that end 2 um inside the stream strip. Under the stub wording of that commit, which still took a
clock gate's pin as a sink, rule (a) judged 52 nets and found no miss.

=============================  ==========================  ==========================
figure                         r05                         r06
=============================  ==========================  ==========================
rule (a) misses                30 (19 as judged at r06)    0, of 52 nets
edges over the reserve         12                          5
placed cells                   41,920                      41,866 (with the spares)
setup, func, SS                +87.5 ps                    +72.8 ps
hold, func and shift, FF       +7.8 ps                     +7.6 ps
skew and insertion, SS         40.3 ps, 218 ps             34.9 ps, 221.1 ps
IR drop                        1.79%                       1.78%
sign-off                       PASS                        PASS
=============================  ==========================  ==========================

The whole sign-off (``make signoff`` at commit 07f1c85, 16 minutes with the own checks) ended::

    PASS  slack        36 of 36 items passed, 108 s
    PASS  routing      6 of 6 items passed, 542 s
    PASS  drc          3 of 3 items passed, 625 s
    PASS  clocks       16 of 16 items passed, 725 s
    SIGNOFF PASS let_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed: skew and insertion, SLVT 4.5%, rules (a), (b) and (c), the scan
shift through eight chains of 1,085 flops, and the four-state check.

A fresh read of the changed plan then showed that counting a clock gate's clock pin as a sink let
ten nets that drive gates and buffers run on M2 to M4 unjudged (up to 15 um each), and that two
stubs could join two cells. Judged by the stricter definitions of record r07, the r06 layout has
80 misses. Setup fell by 15 ps against r05, from the moved clock cells and the spares' sites.

Release 1.1
===========

Release 1.1 of ``let_builder`` is level ``let_builder_eco1``: release 1.0's routed database
(run r08) with the metal-only change of run e1, CONTROL.clear also holding ERRORS at zero. The
release is named by its commit, given with the verdicts below; the repository holds no tag.
Release 1.0 stays at commit a2d0fb1, and its layout is rebuilt unchanged.

Verdicts
--------

=========================================  ===================================================
run                                        verdict
=========================================  ===================================================
``signoff run signoff/let_builder_eco1     SIGNOFF PASS with the release bars: 30 passed,
.toml --release``, commit 75d273c          lock and record included, nothing open or not
                                           run, in 9 min 50 s
``make signoff SIGNOFF_FLAGS=--release``   let_builder: SIGNOFF PASS, 28 passed, record 23 of
from a clean clone, commit 8664384         23; let_builder_eco1: SIGNOFF PASS, 29 passed,
                                           record 23 of 23, frozen 17 of 17; every own check
                                           passed on both layouts; 28 min 46 s. The clone
                                           lies outside the project's folder, so the lock
                                           check had nothing to compare there
CI (``.ci/run``) on a fresh clone with     8 passed, 0 failed, in 6 min 7 s, the release 1.1
an empty HOME, commit 8664384              bench included
``make handoff HANDOFF_LEVEL=              112 files in 9 min 29 s, tree clean, LEF check and
let_builder_eco1``, commit 75d273c         both Liberty checks PASS, rules 0 of 3 failed
=========================================  ===================================================

What changed
------------

The ERRORS flops' next state gained an AND with the inverted clear, built from 14 spare cells
(6 ``NAND2x1``, 6 ``INVx2``, 2 ``BUFx2``). 28 nets have new connections and new wiring, and no
other net's wiring changed. The changed layers and masks are M1 (only V1 via enclosures at
pins), V1, M2, V2, M3, V3 and M4. From the package's ``changes/layers.txt``::

    nets with changed connections: 28
    nets with changed wiring: 28
    layers with changed shapes: M1 M2 M3 M4 V1 V2 V3

The frozen check of the release run holds placement, base layers, pins, pin order, outline,
ports, the clock tree and every layer from V4 to M9 equal to release 1.0, with cells added,
removed, moved and resized all 0. The abstract LEF equals 1.0's, and the Liberty views moved by
at most 0.55 ps in any table value (integration notes, section Release 1.1).

Figures
-------

Every figure of the targets is release 1.0's to the reported digit, except shift setup slack at
SS (+7.74 ns against +7.73 ns) and the spare count (468 left). Slack through the changed paths
is given path by path in the layout manual. The own checks on the release 1.1 database:

=========================  ================================================================
check                      result
=========================  ================================================================
skew and insertion         SS 34.6 / 221.7 ps, TT 32.3 / 170.4 ps, FF 31.6 / 142.5 ps, PASS
SLVT share                 4.5%, PASS
rule check                 (a) 0 misses of 62 nets, (b) 0 of 15,812, (c) 520 tracks free
scan shift                 8 chains of 1,085 flops, PASS
four-state check           PASS, on the patched RTL
equivalence                changed netlist equal to the patched RTL, and not to the 1.0 RTL
=========================  ================================================================

Open
----

The open items of the README stand: three surviving mutants (the walker one now decided in its
model within the model's sizes), two reserve edges at the queue macro's pin edge, typical-only
black-box macro views, placed instances below 48,000, the route guides that the chip needs
over the abstract, and the one-point Liberty check. Release 1.1 adds the loose rows of its
bench and the release that the register bank cannot show (design review, release 1.1).

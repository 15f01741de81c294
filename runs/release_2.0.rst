Release 2.0
===========

Release 2.0 of ``let_builder`` is level ``let_builder_2k``, the first derivative of the product,
released with the commit of this record. It is release 1.5 with a node store of 2,048 nodes in
eight ``fakeram7_256x256`` macros, two nodes a word, 11-bit node addresses, STATUS's loaded
count in bits 27:16 and ``REVISION`` 0x0200, laid out afresh in a die of 211.008 by 316.512 um
(66,787 um2) with every pin on release 1.5's edge and layer and in its order (run d1). Every
other limit is release 1.5's. Releases 1.0 (commit a2d0fb1), 1.1 (commit 7714e24), 1.2 (commit
c95f7cb), 1.3 (commit c2a85d6), 1.4 (commit 6e20b08) and 1.5 (commit 0e27df3) stand, and make
rebuilds all six.

Verdicts
--------

=========================================  ===================================================
run                                        verdict
=========================================  ===================================================
sign-off of let_builder_2k with            SIGNOFF PASS: 29 passed, lock 3 of 3, frozen 2 of
``--record``, layout of run d1, inputs of  2, goals 5 of 5; record not applicable (its 22
commit 4df3b1e                             figures were written to ``runs/signoff.csv``);
                                           47 min beside a clean-clone run
release run of let_builder_2k              SIGNOFF PASS with the release bars: 30 passed, lock
(``--release``), commit ad114b9            (3 of 3), frozen (2 of 2), goals (5 of 5) and
                                           record (24 of 24) included, nothing open or not
                                           run, beside a clean-clone run
release run of let_builder_2k              SIGNOFF PASS with the release bars: 30 passed, lock
(``--release``), commit 8c9bbb2, after     (3 of 3), frozen (2 of 2), goals (5 of 5) and
the release commit                         record (24 of 24) included, nothing open or not
                                           run, in 27 min 58 s on a quiet machine
``make signoff SIGNOFF_FLAGS=--release``   let_builder: SIGNOFF PASS, 28 passed;
from a clean clone, commit 9647341         let_builder_eco1, let_builder_1ghz, let_builder_lp,
                                           let_builder_compact, let_builder_eco2 and
                                           let_builder_2k: SIGNOFF PASS, 29 passed each; every
                                           report a release run with nothing not run (lock,
                                           antenna, rebuilt, levels and faults not applicable,
                                           and frozen for 1.0); record 24 of 24 for 2.0, with
                                           every figure of run d1 again (setup +70.2 ps at SS,
                                           hold +9.6 ps at FF, power 39.49 mW, drop 0.51%).
                                           Every own check of the seven levels passed and each
                                           spoiled case failed, and the hand-off packages of
                                           1.4 (174 files), 1.5 (176 files) and 2.0 (161
                                           files) have a clean tree and pass their LEF and
                                           Liberty checks (2.0: worst optimism 0.65 ps at SS,
                                           0.19 ps at FF). 3 h 21 min 57 s in all, 1.0 first
                                           and then two streams; at most 36.3 of the
                                           machine's 47 GB in use. The final DEFs of all
                                           seven levels equal those built in the project. The
                                           clone lies outside the project's folder, so the
                                           lock check had nothing to compare
CI of the landing of commit 9647341        passed, in 1026 s (17 min 6 s), within the 20
                                           minutes
an earlier clean-clone run, commit         let_builder to let_builder_eco2: SIGNOFF PASS as
4df3b1e                                    release runs, every own check and hand-off passed;
                                           let_builder_2k: SIGNOFF FAIL with 28 passed, the
                                           record check alone failed, because
                                           ``runs/signoff.csv`` had no row for the level at
                                           that commit (the rows came with commit a843253);
                                           3 h 33 min, at most 32.5 GB; superseded by the run
                                           at 9647341
own checks of the 2.0 level, layout of     every one passed, each spoiled case failed (record
run d1 (``make derivative-checks``)        d1), with the bench patch of commit 5f7b355; the
                                           bench was restructured after them (commit 84dfef1)
                                           without a change of its checks
hand-off of let_builder_2k                 161 files, LEF check PASS, Liberty checks PASS
(``make handoff``), layout of run d1,      (worst optimism 0.65 ps at SS, 0.19 ps at FF), rule
commit 39ba11d with the manifest change    check 0 of 3 failed; the tree was not clean
not yet committed
rebuild of releases 1.0 to 1.5 after the   the six final DEFs equal those built before the
shared scripts changed (commit 82b47b2)    change (1.2 against the clean-clone build at
                                           afb2a7b)
=========================================  ===================================================


What changed
------------

The specification (section Release 2.0) and the interface manual (section Release 2.0) were
written first, then the reference model with the node count as its parameter, the cases made
again by it at 2,048 nodes, and the RTL and bench as patch series on the release 1.5 sources
(``derivative/rtl``, ``derivative/tb.patch``). A word of the 256x256 macro holds an even node in
its low half and the odd node after it in its high half. The macro has no write mask, so the
store holds an even beat in a gated pairing register and writes the pair in the cycle after the
odd beat; an even last beat is written at once with a zero odd half. A read selects its half by
the registered address bit 0 after the macro and before the bank mux, with no new stage, so
``descent_cycles`` stays 7. The gate checker, gate map and gate tree check follow the rule of
which beats reach a macro (design review K-4), and the store is proved on a tracked word (K-5).
The shared floorplan script, floorplan check and region budget take the store macro, the pair
channel and a queue in the band over the payload gap from the level's settings (run d1).

Figures
-------

Run d1's sign-off (``--record``) gave: die 66,787 um2 (goal 68,000), placed cells 46,868, cell
area 6,669 um2, setup +70.2 ps at SS (+266.0 at TT, +327.8 at FF), hold +9.6 ps at FF and +36.3
at SS, shift setup +7.63 ns, clock latency 268 ps and skew 27.0 ps, power 39.49 mW at TT on the
workload (goal 45), static drop 0.51%, DRC 0, wire length 624,726 um. The bench: workload 3,618
cycles, descent 7, stalls 0, gap 1, 6,009 cycles on the 1,709-node tree; coverage 100% of lines
and 95.0% of branches; mutants 28 of 30 and 19 of 20 caught, the survivors M-10, M-12 and M-100.
The own checks on the 2.0 database: skew and insertion 40.7/276.1 ps at SS, 28.5/205.3 at TT,
25.7/169.6 at FF; SLVT 3.1%; rules 0 of 3 failed; scan 8 chains of 1,121 and 1,122 flops; the
four-state check; the floorplan check held to the level's plan and its spoiled case; the placed
and final netlists EQUIVALENT to the 2.0 RTL; gate checker 12 runs passed with 59 checks and
both spoiled stores failed; counter, gate tree (8,994 flops, 75 gates) and lane hold checks
passed and failed their spoiled cases; the store proof passed and failed two spoiled stores;
the cases equal the model's; idle estimate 31.3 mW (3.8 mW Liberty).

Not judged or still open
------------------------

The open items of releases 1.0 to 1.5 stand as the README lists them. Release 2.0 adds the
items that the README lists under release 2.0: three surviving mutants, what the store proof
leaves out, the bench's partial replay of the released opening trees and its other limits,
the congestion at the top of the north gap, the derived start of the frozen check, and the
order of the region budget and of the RTL and model commits.

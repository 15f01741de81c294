Release 1.5
===========

Release 1.5 of ``let_builder`` is level ``let_builder_eco2``: release 1.4 with a read-only
``REVISION`` register at 0x020 that reads 0x0105, made as a functional ECO on the routed 1.4
database (run e2), with every limit of release 1.4. Its 16 bits are tie cells, so a later
metal-only change can set any value (run e3). Releases 1.0 (commit a2d0fb1), 1.1 (commit
7714e24), 1.2 (commit c95f7cb), 1.3 (commit c2a85d6) and 1.4 (commit 6e20b08) stand, and make
rebuilds all five.

Verdicts
--------

=========================================  ===================================================
run                                        verdict
=========================================  ===================================================
release run of let_builder_eco2            SIGNOFF PASS with the release bars: 30 passed, lock
(``--release``), commit afb2a7b            (3 of 3), frozen (10 of 10), goals (9 of 9) and
                                           record (23 of 23) included, nothing open or not
                                           run, in 19 min 5 s on a quiet machine; every figure
                                           equals the release run's at d9a3b39 but the
                                           simulator's time
release run of let_builder_eco2            SIGNOFF PASS with the release bars: 30 passed, lock
(``--release``), commit d9a3b39            (3 of 3), frozen (10 of 10), goals (9 of 9) and
                                           record (23 of 23) included, nothing open or not
                                           run, in 35 min 50 s (beside a clean-clone run); its
                                           29 inputs equal those of the clean-clone run at
                                           afb2a7b but for the GDS
``make signoff SIGNOFF_FLAGS=--release``   let_builder: SIGNOFF PASS, 28 passed;
from a clean clone, commit afb2a7b         let_builder_eco1, let_builder_1ghz, let_builder_lp,
                                           let_builder_compact and let_builder_eco2: SIGNOFF
                                           PASS, 29 passed each; every report a release run
                                           with nothing not run; every own check passed on the
                                           six layouts and each spoiled case failed, among
                                           them the 1.5 floorplan check, the lane hold
                                           checker, the REVISION sections on the 1.5 and 1.4
                                           RTL, the equivalence with the 1.5 RTL and its
                                           failure against the 1.4 RTL at ahb_hrdata, and the
                                           hand-off packages of 1.4 (166 files) and 1.5 (168
                                           files, LEF equal to 1.4's but for its first line),
                                           each with its tree clean and its LEF and Liberty
                                           checks PASS; 151 min 33 s, 1.0 first and then two
                                           streams; at most 36.7 of the machine's 47 GB in
                                           use. The final DEFs of 1.0, 1.1, 1.3, 1.4 and 1.5
                                           equal those built in the project; the project's
                                           build folder on this machine holds no 1.2 DEF, so
                                           that one was not compared. The clone lies outside
                                           the project's folder, so the lock check had nothing
                                           to compare
own checks of the 1.5 level, layout of     every one passed, each spoiled case failed (record
run e2 (commits 6939e68 to d9a3b39)        e2 and below)
hand-off of let_builder_eco2               167 files, LEF check PASS, Liberty checks PASS
(``make handoff``), layout of run e2,      (worst optimism 0.99 ps at SS, 0.20 ps at FF), rule
commit 056ca57 with the hand-off changes   check 0 of 3 failed; the LEF equals release 1.4's
not yet committed                          but for its first line; the tree was not clean.
                                           Made again from a clean tree in the clean-clone run
                                           above
CI (``.ci/run``) on a fresh clone with an  13 passed, 0 failed, in 31 min 3 s beside the two
empty HOME, commit 2fc9652                 streams of a clean-clone run; the 1.5 bench step
                                           took 287 s there
CI of the landing of commit afb2a7b        passed, in 836 s (13 min 56 s), within the 20
                                           minutes
an earlier clean-clone run, commit         stopped with its session about 95 minutes in, after
d9a3b39                                    SIGNOFF PASS for 1.0, 1.1 and 1.4; superseded by
                                           the run at afb2a7b
=========================================  ===================================================

What changed
------------

The register bank's read mux gains the arm ``REVISION`` (word 8), read from ``let_revision``,
which holds one kit tie cell a bit (``eco/revision_rtl.patch``). On the routed 1.4 database the
ECO stage added 16 tie cells, 16 ``AO21x1`` legs between the 1.4 read mux and the ``ahb_hrdata``
port buffers and a three-gate decode of word 8, 35 cells in all, with one spare inverter; no
start cell moved, was removed or resized, only 33 filler and decap cells gave way, and 67 nets
were routed again on M2 to M7 with M8, M9 and their vias unchanged. The bench's REVISION cases
are sections of five of its twelve runs (``eco/revision_tb.patch``), since the sign-off command
allows twelve runs; the first bench, with three runs more, failed the design check (record
e2). The reference model gained the register map by release. Every own check that compiles the
RTL takes the kit's combinational model file for the tie cells (design review E-2). The plan is
in the specification (section Release 1.5) and the interface manual; findings E-1 to E-6 are in
the design review.

Figures
-------

The release run's figures equal run e2's and release 1.4's: die 33,207 um2, power 39.16 mW at TT
on the workload, setup +64.8 ps at SS (+269.8 at TT, +335.9 at FF), hold +8.2 ps at FF, shift
setup +7.63 ns, clock latency 214 ps and skew 23.2 ps, static drop 0.50%, DRC 0, workload 3,618
cycles, descent 7, stalls 0, gap 1, mutants 28 of 30 and 18 of 20, coverage 100% and 95.3%.
Placed cells 42,554 (35 added), frozen check 35 added, 0 removed, moved or resized, 67 nets
rerouted. The own checks on the 1.5 database: skew and insertion 36.8/221.7 ps at SS,
26.8/166.3 at TT, 23.6/136.2 at FF; SLVT 1.8%; rules 0 of 3 failed; scan 8 chains of 1,085 with
no wrong bit; four-state check PASS on the 1.5 RTL and its spoiled case failed; floorplan check
held to the 1.4 plan PASS and its spoiled case failed; the final netlist EQUIVALENT to the 1.5
RTL and NOT-EQUIVALENT to the 1.4 RTL at ``ahb_hrdata``; gate checker 12 runs passed, its forced
gate and survivors failed; counter checker passed and failed its stuck bit; gate tree check 8,716
flops, 74 gates, 0 failed, and both spoiled designs failed; the wrapper gate proof passed and its
spoiled case failed; lane hold checker 12 runs passed and its spoiled case failed; the bench's
REVISION sections passed on the 1.5 RTL and every host run failed on REVISION on the 1.4 RTL;
idle estimate 31.2 mW (3.7 mW Liberty).

Carried from release 1.4
------------------------

Pack's function against release 1.1 is proved by a third attempt (``make lp-equiv-pack``, record
lp5): a miter of the two packs by k-induction, the invariant between each gated result entry and
its ungated twin asserted in every cycle, the queue macro cut and proved in a task of its own;
both tasks PASS, and ``make lp-equiv-pack-bad`` fails three spoiled packs. The join of the two
tasks is argued by hand, and the proof covers the RTL with ``scan_en`` at 0 and LANES 6.

The lane stages' hold is checked by a checker bound to the RTL outside the bench (``make
check-lane-hold``), over every bench run, with a spoiled case, among the own checks of releases
1.3, 1.4 and 1.5 (design review E-4).

Not judged or still open
------------------------

The open items of releases 1.0 to 1.4 stand as the README lists them. Release 1.5 adds: R11-1
stays open for the blocks that read zero at 0x020; the metal edit was checked only with ``--only
frozen,equiv,rtl,layout``; the new read-path cells need test patterns of their own; the
bench sees the field only at its ports.

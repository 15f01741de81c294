Release 1.4
===========

Release 1.4 of ``let_builder`` is level ``let_builder_compact``: release 1.3 (release 1.1's
function with its clocks gated, at the core clock of 1,176 ps, every limit of release 1.3) laid
out anew in a die of 148.788 by 223.182 um, 33,207 um2 against the goal of 33,208 um2 and the
released 41,510 um2. Every pin keeps its edge, layer and order along the edge of release 1.0.
Its layout is run c3 (layout inputs of commit 2c14558). The release is named by its commit,
given in the README; the repository holds no tag. Releases 1.0 (commit a2d0fb1), 1.1 (commit
7714e24), 1.2 (commit c95f7cb) and 1.3 (commit c2a85d6) stand, and make rebuilds all four.

Verdicts
--------

=========================================  ===================================================
run                                        verdict
=========================================  ===================================================
release run of let_builder_compact         SIGNOFF PASS with the release bars: 30 passed,
(``--release``), commit e654519            lock (3 of 3), frozen (2 of 2), goals (5 of 5) and
                                           record (23 of 23) included, nothing open or not
                                           run, in 29 min 13 s
``make signoff SIGNOFF_FLAGS=--release``   let_builder: SIGNOFF PASS, 28 passed;
from a clean clone, commit e654519         let_builder_eco1, let_builder_1ghz, let_builder_lp
                                           and let_builder_compact: SIGNOFF PASS, 29 passed
                                           each; every own check passed on the five layouts,
                                           the 1.4 floorplan check, gate tree check, wrapper
                                           proof, idle estimate and hand-off (155 files, tree
                                           clean, LEF and Liberty checks PASS) included;
                                           125 min 54 s in two streams. The final DEFs of 1.0,
                                           1.1, 1.3 and 1.4 equal those built in the project.
                                           The clone lies outside the project's folder, so the
                                           lock check had nothing to compare
CI (``.ci/run``) on a fresh clone with     13 passed, 0 failed, in 18 min 49 s, the release
an empty HOME, commit e654519              1.4 bench included (beside the clean-clone run)
hand-off of let_builder_compact            152 files in 16 min 46 s, LEF check and both
(``make handoff``), commit f20014e,        Liberty checks PASS (worst optimism 0.27 ps at SS,
layout of run c3                           0.15 ps at FF); the tree held uncommitted record
                                           files then, which its manifest lists
=========================================  ===================================================

What changed
------------

The RTL, bench and limits are release 1.3's. The floorplan keeps the macro rows, pairs and
orientations and takes the 28 um of lost height from the middle band. The queue stands halo to
halo against the east payload pair, with a pin channel of 14.49 um on its west side. Every pin
is mapped from the routed 1.0 layout by its rank along its edge: the result bus down by 14.016
um, a multiple of the M4 and M6 pitches, the north pins 8.784 um west with 55 closed up at the
ends, the stream pins under the queue. The stage 2 inverters and port buffers sit in their
region at a stage blockage of 35%, the clock stage measures a gate's buffer clearance from the
gate's far side, the ECO stage keeps abutting clock cells apart, and the spares sit on a 16 by
24 grid. Each of these is a setting of the level (``compact/settings.mk``, ``compact/late.mk``)
that the released levels never set. The plan is in the specification (sections Release 1.4
outline and Release 1.4 floorplan), the review findings A-1 to A-5 are in the design review,
and runs c1 to c3 have their records. Every mask is new, and the outline and pin positions
change; the pin order and ports equal release 1.0's by the frozen check.

Figures
-------

The sign-off figures of the release run equal run c3's: die 33,207 um2 (goal 33,208 um2), power
39.16 mW at TT on the workload (goal 45 mW, release 1.3 39.25 mW), setup +64.8 ps at SS (+269.4
at TT, +336.4 at FF), hold +8.2 ps at FF, shift setup +7.64 ns, clock latency 214 ps and skew
23.2 ps, static drop 0.50%, DRC 0, workload 3,618 cycles as in release 1.1, descent 7, stalls 0,
gap 1, mutants 28 of 30 and 18 of 20, coverage 100% and 95.3%. The own checks on the release 1.4
database are those of record c3, and the clean-clone run repeated every one of them.

Carried from release 1.3
------------------------

Record lp4 gives each of the three items its attempt. The structural check of the gated netlist
and the shift timing of the gated registers in OpenSTA are done. The proof of 1.3's function
against 1.1's at the SRAM wrapper cut ended INCONCLUSIVE and stays open in the README, with the
wrapper gate proved apart. Unit by unit, every changed unit but pack and the top with those units as boxes were proved equal to their 1.1 units; pack ended INCONCLUSIVE and stays open too.

Not judged or still open
------------------------

The open items of releases 1.0 to 1.3 stand as the README lists them. Release 1.4 adds its 12
gcell edges over the global router's reserve at the queue's pin column, a new scan order, and
the budget by region set with the first placement at hand (records c1 and c3).

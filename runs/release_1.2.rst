Release 1.2
===========

Release 1.2 of ``let_builder`` is level ``let_builder_1ghz``: the 1 GHz speed grade of release
1.1, with release 1.1's function and RTL, closed with the core clock at 1,000 ps at SS, in the
outline and with the pins of release 1.0. Its layout is run g2 (layout inputs of commit
32fe5a9). The release is named by its commit, given in the README; the repository holds no tag.
Releases 1.0 (commit a2d0fb1) and 1.1 (commit 7714e24) stand, and make rebuilds both unchanged.

Verdicts
--------

=========================================  ===================================================
run                                        verdict
=========================================  ===================================================
release run of let_builder_1ghz            SIGNOFF PASS with the release bars: 30 passed,
(``--release``), commit e52327f            lock, frozen (4 of 4) and record (23 of 23)
                                           included, nothing open or not run, in 10 min 48 s
``make signoff SIGNOFF_FLAGS=--release``   let_builder: SIGNOFF PASS, 28 passed;
from a clean clone, commit e52327f         let_builder_eco1: SIGNOFF PASS, 29 passed, frozen
                                           17 of 17; let_builder_1ghz: SIGNOFF PASS, 29
                                           passed, frozen 4 of 4; record 23 of 23 at each
                                           level; every own check passed on the three
                                           layouts, 1.1's equivalence included; 50 min 26 s.
                                           The three final DEFs equal runs r08, e1 and g2 but
                                           for their date lines. The clone lies outside the
                                           project's folder, so the lock check had nothing
                                           to compare there
CI (``.ci/run``) on a fresh clone with     9 passed, 0 failed, in 8 min 2 s, the release 1.2
an empty HOME, commit e52327f              bench included
hand-off of let_builder_1ghz               115 files in 9 min 38 s, LEF check and both
(``make handoff``), commit e52327f         Liberty checks PASS, rules 0 of 3 failed; the
                                           manifest was written again with the tree clean,
                                           as a record file had been drafted during the run
=========================================  ===================================================

What changed
------------

Only the core clock's period, from 1,176 ps to 1,000 ps; every other limit is release 1.1's.
The RTL is release 1.1's (the patch series ``ghz/rtl`` is empty), synthesized for 1,000 ps and
laid out anew by the 1.0 flow, with two changes to the flow: the func constraints of the level
(``constraints/func_1ghz.sdc``), and a floorplan that keeps the released die and core width and
copies every signal pin from the routed 1.0 DEF. Every mask is new. The outline, the pins, the
pin order and the ports equal release 1.0's by the frozen check, and the abstract LEF equals
1.0's but for its header line. The plan by group and the paths that limit each group are in the
layout manual (section Release 1.2) and in the records of runs g1 and g2.

Figures
-------

The sign-off figures of the release run equal run g2's: setup +50.3 ps at SS (+140.4 at TT,
+187.8 at FF), hold +8.9 ps at FF, shift setup +7.73 ns, clock latency 208 ps and skew 22.0 ps,
static drop 2.10%, power 76.7 mW at TT on the workload, DRC 0, descent 7, stalls 0, gap 1,
mutants 29 of 30 and 18 of 20, coverage 100% and 99.4%. The own checks on the release 1.2
database:

=========================  ================================================================
check                      result
=========================  ================================================================
skew and insertion         SS 35.7 / 215.8 ps, TT 27.8 / 162.4 ps, FF 24.8 / 134.0 ps, PASS
SLVT share                 4.0%, by unit in the record of run g2, PASS
rule check                 (a) 0 misses of 60 nets, (b) 0 of 16,885, (c) 520 tracks free
scan shift                 8 chains of 1,085 flops, PASS
four-state check           PASS, on the 1.2 RTL
floorplan check            PASS on the floorplan (46.36%) and on the placed design
equivalence                placed and final netlists equal to the 1.2 RTL
=========================  ================================================================

Open
----

Nothing is open for the level: ``signoff/pending`` does not exist. The README's open items and
known weaknesses stand, with those of release 1.2: the smallest setup margin of the three levels
(+50.3 ps at ``load_valid``), ten gcell edges over the routing reserve by one track each (none
over capacity), the five bench runs that see the one phase of 1,000 ps, and the two RTL fixes
that are planned but neither built nor tested.

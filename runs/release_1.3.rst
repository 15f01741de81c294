Release 1.3
===========

Release 1.3 of ``let_builder`` is level ``let_builder_lp``: release 1.1's function at the core
clock of 1,176 ps, every limit of release 1.0, in the outline and with the pins of release 1.0,
with the clocks of the ten macros and of the register groups that hold still gated. Its layout
is run lp3 (layout inputs of commit 54562d3). The release is named by its commit, given in the
README; the repository holds no tag. Releases 1.0 (commit a2d0fb1), 1.1 (commit 7714e24) and 1.2
(commit c95f7cb) stand, and make rebuilds all three.

Verdicts
--------

=========================================  ===================================================
run                                        verdict
=========================================  ===================================================
release run of let_builder_lp              SIGNOFF PASS with the release bars: 30 passed,
(``--release``), commit b29f869            lock, frozen (4 of 4) and record (23 of 23)
                                           included, nothing open or not run, in 23 min 38 s
``make signoff SIGNOFF_FLAGS=--release``   let_builder: SIGNOFF PASS, 28 passed;
from a clean clone, commit 683485c         let_builder_eco1: SIGNOFF PASS, 29 passed, frozen
                                           17 of 17; let_builder_1ghz: SIGNOFF PASS, 29
                                           passed, frozen 4 of 4; let_builder_lp: SIGNOFF
                                           PASS, 29 passed, frozen 4 of 4; record 23 of 23 at
                                           each level; every own check passed on the four
                                           layouts, the 1.3 gate and counter checkers and the
                                           idle estimate included; 121 min 19 s. The final
                                           DEFs of 1.0, 1.1 and 1.3 equal those built in the
                                           project on this machine; no 1.2 DEF was built there
                                           to compare. The clone lies outside the project's
                                           folder, so the lock check had nothing to compare
CI (``.ci/run``) on a fresh clone with     12 passed, 0 failed, in 15 min 57 s, the release
an empty HOME, commit 683485c              1.3 bench and the gate checker included
hand-off of let_builder_lp                 122 files in 18 min 57 s (beside the release run),
(``make handoff``), commit b29f869         LEF check and both Liberty checks PASS (worst
                                           optimism 0.22 ps at SS, 0.13 ps at FF), rules 0 of
                                           3 failed, tree clean
=========================================  ===================================================

What changed
------------

The RTL gained 54 clock gates behind ``let_clock_gate``, as the patch series ``lp/rtl``: one in
front of each macro's clock pin, enabled by the signal on its ``ce_in``; 21 on the register
groups that load under an enable in release 1.1 (store load and record register, sixteen
result entries, the stream output, the stack, the snapshot, the four counters with ERRORS,
the bank's copies), each enabled by every condition under which its registers change, with
those conditions kept in the registers' next state; and 18 on the lane stages, enabled by the
walker's valid bit of the stage before. Every gate passes the clock while ``scan_en`` is high.
The plan, with the duty and power of every group before the change, is in the specification
(section Clock gating); the review findings P-1 to P-5 and the surviving mutants are in the
design review. The flow changed in one place: the clock stage also moves a tree buffer away
from a single buffer that it drives (set for this level only). Every mask is new; the
outline, pins, pin order and ports equal release 1.0's by the frozen check.

Figures
-------

The sign-off figures of the release run equal run lp3's: power 39.25 mW at TT on the workload
(goal 45 mW, release 1.1 64.9 mW), setup +57.9 ps at SS (+235.4 at TT, +311.7 at FF), hold
+10.6 ps at FF, shift setup +7.70 ns, clock latency 224 ps and skew 22.2 ps, static drop 0.54%,
DRC 0, workload 3,618 cycles as in release 1.1, descent 7, stalls 0, gap 1, mutants 28 of 30 and
18 of 20, coverage 100% and 95.3%. The own checks on the release 1.3 database:

=========================  ================================================================
check                      result
=========================  ================================================================
skew and insertion         SS 36.2 / 230.9 ps, TT 28.3 / 173.8 ps, FF 25.9 / 143.8 ps, PASS,
                           macro clock pins behind their gates included
SLVT share                 1.8%, PASS
rule check                 (a) 0 misses of 137 nets, (b) 0 of 15,808, (c) 520 tracks free
scan shift                 8 chains of 1,085 flops, PASS
four-state check           PASS, on the 1.3 RTL with the gates in
floorplan check            PASS on the floorplan (46.00%) and on the placed design
equivalence                placed and final netlists equal to the 1.3 RTL
gate checker               12 runs, every gate and read check reached, none failed; fails a
                           gate forced open and the three stuck-open survivors
counter checker            12 runs passed; fails NODES_TESTED bit 12 stuck at zero
idle power (estimate)      31.3 mW at TT with the allowance (3.8 mW Liberty), release 1.1
                           59.2 mW (31.7 mW)
=========================  ================================================================

Open
----

Nothing is open for the level: ``signoff/pending`` does not exist. The README's open items and
known weaknesses stand, with those of release 1.3: the proof against the 1.1 RTL, which the
equivalence tool cannot decide at the gated macro clock pins; the two survivors that only the
project's checkers kill; the else arms behind the gates that coverage cannot reach; the
checker's loose reset and clear terms; the shift timing of gated registers, seen by sign-off
alone; and eleven gcell edges over the routing reserve by one track, none over capacity.

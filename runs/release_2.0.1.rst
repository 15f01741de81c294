Release 2.0.1
=============

Release 2.0.1 of ``let_builder`` changes no design. The RTL, layout scripts and settings, limits
and routed databases of releases 1.0 to 2.0 stay as released. It closes gaps in the
verification of release 2.0, level ``let_builder_2k``, and signs off the metal-only edit of
release 1.5 (run e3) whole. What it adds are proofs, checkers, spoiled cases, make targets, the
review rows V-1 to V-5 and C-1 to C-9 (design review, section Release 2.0.1 plan review) and
records.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``signoff run signoff/let_builder_eco2_metal.toml --only lock``, commit 7f15e0d
     - PASS, lock 3 of 3, with the configuration pointed at the locked limits of its own name
   * - whole sign-off of the metal-only edit with ``--record``, commit e8f0ff9
     - SIGNOFF PASS: 29 passed, the bench expecting 0x0106; record not applicable (21 figures
       written to ``runs/signoff.csv``, committed in 2738d05); 23 min 57 s beside other work
   * - whole sign-off of the metal-only edit, commit 2738d05
     - SIGNOFF PASS: 30 passed, record 23 of 23, the same figures (record e3); 21 min 44 s
   * - release run of let_builder_2k (``--release``, without ``--record``), commit 6d5d5b0,
       bench of 1a97d82 with the opening trees replayed whole
     - SIGNOFF PASS with the release bars: 30 passed, lock 3 of 3, frozen 2 of 2, goals 5 of 5,
       record 24 of 24 against release 2.0's rows, nothing open or not run; 25 min 28 s. Every
       figure of run d1 again (setup +70.2 ps at SS, hold +9.6 ps at FF, power 39.49 mW, drop
       0.51%, coverage 100% and 95.0%, mutants 93.3% and 95.0%), so nothing was recorded again
   * - own checks of the 2.0 level, layout of run d1 (``make derivative-checks``), commit
       6ff44f7
     - every one passed and each spoiled case failed, 23 min 22 s beside the release run; the
       new targets below are inside it

``.ci/run`` on a fresh clone of commit 8b08d50 with an empty ``HOME`` passed all 13 steps in 987 s
(16 min 27 s), the 2.0 bench step in 151 s.

The clean-clone ``make signoff SIGNOFF_FLAGS=--release`` of the seven levels and the metal-only
edit, which names the release, has not run yet at the time of this record.

The final DEFs that the project built for release 2.0, against which the clean-clone run is
compared (``sha256sum``; the metal-only edit's was rebuilt from the 1.5 database at 07:44 on the
day of this record):

=================  ====================================  ==================
level              final DEF                             sha256, first 16
=================  ====================================  ==================
1.0                ``build/flow/final.def``              7884e91d188541f5
1.1                ``build/eco1/final.def``              bd21a4ca11db870b
1.2                ``build/ghz/flow/final.def``          51bec9deb556e028
1.3                ``build/lp/flow/final.def``           6df35b8144b2695c
1.4                ``build/compact/flow/final.def``      ca856e3b6464906e
1.5                ``build/eco2/final.def``              60df3a62b096e951
2.0                ``build/derivative/flow/final.def``   30fceabf862cd14e
metal-only edit    ``build/eco2-metal/final.def``        e76d94b56901f6a1
=================  ====================================  ==================

What changed
------------

Store proof (``make derivative-store-proof``, 1 min 39 s, and ``-bad``, 46 s). The harness
asserts the specification's access rule at every macro's pins (``access_rule``) and the zero odd
half after an even last beat on the cut word (``odd_zero``). It assumes that no record or
payload read comes while loading or in a cycle with a beat (``reads_outside_load``), as the
interface manual requires (section Where requests meet), and lists the assumption with what the
cut leaves out. Task ``midload`` starts in a load from the harness's relations at a write index
of 252 to 255 and runs seven cycles::

    [store_proof] summary: successful proof by k-induction.
    [store_midload_cover] reached index_reaches_256 (step 1), write_reaches_256 (step 2)
    [store_midload] DONE (PASS, rc=0)

=============================================  ============  =====================================
spoiled store                                  task          first failure
=============================================  ============  =====================================
half swapped                                   proof, reads  ``record_read``, step 6
even last beat dropped                         proof         ``access_rule``, step 3
even last beat dropped                         reads         ``payload_read_data``, step 5
writes on every beat (gate checker's)          proof         ``access_rule``, step 3
odd half keeps old data                        proof         ``odd_zero``, step 4
bank from address bits 9:8                     midload       ``access_rule``, ``write_target``,
                                                             step 2
=============================================  ============  =====================================

Before the change the harness proved the every-beat store by induction, and the bounded check
of the reads passes on it and on the store that keeps the odd half. A bounded check of the bank
store from reset to depth 262 was still at step 255 after 15 minutes and was stopped, so no
target holds a check from reset.

Store read checker (``make derivative-check-store-reads``, about 15 s, and ``-bad``, 2 s). Bound
into ``let_store`` over the twelve bench runs on the 2.0 sources::

    over 12 runs: 278703 cycles checked, 41384 with a load, 40668 record reads, 15358 payload reads, 0 failed

The spoiled start drops ``~load_accept`` from the intake's start term, so a pass starts on the
first beat of a load and walks the old tree while ``loading`` is high. In ``races``::

    store read check: record read during a load (loading 1, load_accept 0)
    bench: BENCH FAIL races: load and pass race at offset 1: streams incomplete after 2000 core cycles

A start that drops ``~loading`` alone finds ``tree_loaded`` low, walks nothing and reads
nothing, so only the bench fails it (at race offset -3, with the no-tree flag).

Bench. The released opening trees are replayed with all six of their passes (18 passes against
the released streams, 6 before). The twelve runs take 3.414 s in the sign-off's bench against
3.267 s (``--only design,bench``, within the 40 s), and the release run's mutant check took 24
min 16 s. No section was added to the workload run. A store that drops the even last beat only
at addresses of 1,024 and above fails ``clear_errors`` with its first error in the store edges,
on the load of 2,047 beats (``make derivative-bench-sim-bad``)::

    ERROR core cycle 53509: lane 0, step 5, flit 7: expected bucket tag c0 address 2046 bucket 372c, got node tag c0 address 2046

Survivors. ``make derivative-check-gates-survivors`` forces the flits, copy and stack gate
enables open in ``figures`` on the 2.0 sources; each fails the gate checker alone (8,878, 6,013
and 10,485 failed edges) with all 59 checks reported, while the bench passes. Sign-off survivor
10 is the flits gate's. M-12 and M-100 keep the release 1.0 arguments at 11-bit addresses
(rows C-7 and C-8): the 2.0 series changes neither unit's text, and the Murphi status and walker
models have no address width, so they were not run again.

Metal-only edit. Its configuration includes the locked limits of its own name, its source copy
sets the bench's expected value to 0x0106, and ``make signoff`` runs its whole sign-off after
release 1.5 (record e3).

Not judged or still open
------------------------

The open items of releases 1.0 to 2.0 stand as the README lists them, with the 2.0 items
brought up to date: the surviving mutants (M-10 killed outside the sign-off bench by a forced
enable, M-12 and M-100 argued), what the store proof leaves out and the limits of ``midload``,
the store read checker's spoiled case (no case fails its beat-cycle term), and the bench's
remaining limits. The clean-clone run of the release and CI of its landing are still to come.

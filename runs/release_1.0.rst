Release 1.0
===========

Release 1.0 of ``let_builder`` is the layout of record r08, built by the flow of commit
82096d5 and unchanged by the commits that follow it up to the release commit a2d0fb1, which
change documents, checks and the hand-off alone. The release is named by that commit; the
repository holds no tag for it. A rebuild from synthesis after the one change of the
constraints (a comment, commit f8ce660) gave a ``final.def`` equal to r08's but for its date
line, and so did the clean clone below.

Verdicts
--------

=========================================  ===================================================
run                                        verdict
=========================================  ===================================================
``signoff run ... --release``, commit      SIGNOFF PASS with the release bars: 29 passed,
b73cc97                                    nothing open or not run, in 8 min 53 s
``make signoff`` from a clean clone,       SIGNOFF PASS (28 passed, record 23 of 23), and every
commit da687f4                             own check passed, in 13 min 47 s
CI (``.ci/run``) on a fresh clone with     7 passed, 0 failed, in 4 min 22 s
an empty HOME, commit b73cc97
``make handoff`` from the clean clone,     105 files in 8 min 53 s, tree clean, LEF check
commit b73cc97                             and both Liberty checks PASS, rules 0 of 3 failed
=========================================  ===================================================

The clean-clone sign-off ended::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS let_builder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and its rule check::

    (a) clock nets: 339, 277 leaf nets, 62 above the leaf level
    (a) wires in pin-access stubs on M1 to M4: 972, the longest stub 0.354 um of wire
    (a) misses: 0, PASS
    (b) padded cells: 15812, of 71 padded masters in use
    (b) sides closer than one site (0.054 um): 0, PASS
    (c) M7 tracks: 2599 at 0.064 um, reserved: 520, spacing 0.32 um
    (c) M7 shapes: 165359, on reserved tracks: 0
    (c) PASS
    rules failed: 0 of 3, report in build/checks/rules.rpt

The lock check was not applicable in the clone, which has no locked limits beside it. It passed
in the project's own folder.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` with this manifest summary (``MANIFEST.txt``, written
by ``scripts/manifest.py``)::

    package: build/handoff, 105 files
    commit: b73cc9764c7eb75b2e15bcba7fd15f02487a9b42
    tree: clean
    GDS: top cell let_builder. The fakeram macros are black boxes, because the kit has no layout
    for them.
    checks:
      checks/lef_check.txt             PASS
      checks/liberty_check_slow.txt    worst optimism 0.28 ps, worst pessimism 14.16 ps, PASS
      checks/liberty_check_fast.txt    worst optimism 0.20 ps, worst pessimism 7.16 ps, PASS
      checks/rules_summary.txt         rules failed: 0 of 3

=================  ================================================================
folder             files
=================  ================================================================
``layout/``        ``final.def``, ``final.odb`` (written by OpenROAD from the DEF),
                   ``final.gds``
``views/``         abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of
                   ``func`` and ``shift``, core clock insertion delays
``checks/``        the rule-check script and its report with the reserved track list,
                   the LEF check and the two Liberty checks
``flow/``          the flow library, 54 files
``doc/``           the integration notes and the interface manual
=================  ================================================================

The LEF check read::

    ports: 1827 signal pins, 1827 port bits in the interface manual
    edges: east 513, north 535, south 266, west 513 pins
    supply: VDD M8 23, VDD M9 8, VSS M8 23, VSS M9 8 shapes, no other pin on M8 or M9
    tracks: 520 reserved in build/handoff/checks/rules_m7_tracks.txt, 520 M7 openings in the LEF, 520 reserved tracks open, inner openings 0.176 um
    lef check: PASS

What stays open
---------------

* Three mutants survive. The design review gives the argument for each, a Murphi model of the
  status handshake for two, and a simulation comparison, not a proof, for the walker mutant.
* Two gcell edges straddling the queue macro's west edge are over the 25% routing reserve by one
  track, within capacity and off M7.
* The fakeram macros have typical timing views and no layout, so timing through them, power and
  drop are estimates, and the GDS holds them as black boxes.
* Placed instances stay below the planned 48,000 at the largest ``LANES``.

e3: a metal-only edit of the REVISION field
===========================================

Run e3 shows once how a later release changes the REVISION value with metal alone. It is a
demonstration on a copy of the release 1.5 database (run e2), not a release level. Its whole
sign-off runs in ``make signoff`` after release 1.5 (section Whole sign-off below), and it stays
outside CI. ``flow/eco2_metal.tcl`` (``make eco2-metal``, commit 056ca57)
sets the field to 0x0106: bit 0 goes from one to zero and bit 1 from zero to one. Each bit's
value is the tie cell that drives input ``A2`` of its ``AO21x1`` leg, so the edit joins that pin
to the nearest tie cell of the other kind and routes the changed nets again on M2 to M4::

    metal edit: 3 tie-high and 154 tie-low cells
    metal edit: field reads 0x0105, set to 0x0106
    metal edit: bit 0 to 0, A2 of eco2_leg_0 joined to u_regs.u_revision.g_bit\[15\].g_low.u_tie, 4.4 um away
    metal edit: bit 1 to 1, A2 of eco2_leg_1 joined to u_regs.u_revision.g_bit\[8\].g_high.u_tie, 5.7 um away
    metal edit: eco2_revision_0 ties no input now
    metal edit: eco2_revision_1 ties no input now
    metal edit: 4 nets rerouted

The tie cells of bits 0 and 1 stay placed with no load, so both kinds remain for a later edit.
No cell is added, removed, moved or resized, and no spare is used. The worst setup and hold
slack by the layout tool's extraction stayed at +58.4 and +8.2 ps.

The layers touched, from a comparison of the 1.5 and edited DEFs (``make eco2-metal-layers``)::

    nets with changed connections: 4
    nets with changed wiring: 4
    layers with changed shapes: M1 M2 M3 M4 V1 V2 V3
      M1: 4 nets, 4 shapes removed, 2 added

So the edit needs new masks for M1 to M4 and V1 to V3, M1 only for the enclosures of V1 vias
at the pins, as the specification states (section Release 1.5, Metal-only edit of the value).

The edit's configuration, ``signoff/let_builder_eco2_metal.toml``, starts its frozen table
from the 1.5 DEF and keeps placement, base layers, clock tree, pins, outline and ports, with
the layers that must stay as they are (V4 to M9) in ``layers`` (design review finding E-3).
Its RTL is the 1.5 RTL with the value 0x0106 (``build/eco2-metal/src``), synthesized afresh.

First check
-----------

The bench of the first check held the specification's 0x0105, so the configuration was run with
``--only frozen,equiv,rtl,layout`` (finding E-5), in 9 min 7 s::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PARTIAL let_builder_eco2_metal (not signed off): 9 passed; not applicable: antenna;
      not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, drc,
      lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt,
      levels, goals, faults, record

The frozen check reported 0 cells added, removed, moved or resized and 4 nets rerouted, with
every layer from V4 to M9 unchanged. ``make eco2-metal-equiv`` proved the edited netlist
EQUIVALENT to the RTL with 0x0106. The bench, gate-level simulation, timing, electrical,
constraint and crossing checks, DRC, LVS and the goals were not run then.

Whole sign-off
--------------

A metal-only revision is what the REVISION field is for, so the edit was then signed off whole
(design review, finding V-4). The edit's source copy sets the bench's expected value to 0x0106 as
well as the RTL's, in ``eco/eco2.mk``. A bench patch in ``eco/`` named like the 1.5 REVISION
patches would be applied to the 1.5 and 2.0 sources too. The configuration now includes the
locked limits of its own name, release 1.5's limits under the edit's name, and
``signoff run signoff/let_builder_eco2_metal.toml --only lock`` passed 3 of 3 at commit 7f15e0d.

``runs/signoff.csv`` had no rows for the edit, so the first whole run recorded them (``--record``
at commit e8f0ff9, 23 min 57 s beside other work), and the rows were committed in 2738d05. The
second whole run at that commit compared them (21 min 44 s)::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  frozen       16 of 16 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS let_builder_eco2_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs gave the same figures:

==========================================  ==========================================
figure                                      metal-only edit (0x0106)
==========================================  ==========================================
bench, twelve runs, expecting 0x0106        pass; descent 7, stalls 0, gap 1
setup slack, func, SS / TT / FF             +64.8 / +269.8 / +335.9 ps
hold slack, func, FF / TT / SS              +8.2 / +14.4 / +26.1 ps
setup slack, shift, SS                      +7.63 ns (hold as in func)
skew and insertion delay, core clock, SS    23.2 ps and 214 ps
static IR drop, VDD / VSS                   0.50% / 0.50% (3.47 and 3.50 mV)
workload power at TT                        39.16 mW
DRC and LVS                                 no violation, no open or short
cells added, removed, moved, resized        0, 0, 0, 0; 4 nets rerouted
coverage, lines and branches                100%, 95.3%
mutants                                     28 of 30, 18 of 20 (survivors 10, 12, 92, 100)
==========================================  ==========================================

The timing and power figures equal release 1.5's, as a change of four nets on M1 to M4 leaves
them. Synthesis of the 0x0106 RTL gives 31,667 cells against 31,382 for the 0x0105 RTL; the
gate-level simulation and equivalence take that netlist, and the layout is the edited 1.5
database. The antenna check is not applicable, as at every level, since the kit's LEF has no
antenna rules. The mutant check drew the set of release 1.5 and left its four survivors, which the
design review covers for release 1.5.

``make signoff`` runs this sign-off, the layer comparison and the equivalence in the second stream
after release 1.5 (``make signoff-let_builder_eco2_metal``), which adds about its own sign-off
time to that stream.

lp4: the items carried from release 1.3
=======================================

Release 1.3 left three items open that the 1.4 layout inherits. Each got one new attempt,
run on the 1.3 sources (which release 1.4 shares) and on the routed 1.3 and 1.4 databases.

Function of 1.3 against 1.1
---------------------------

The earlier attempt (``make lp-equiv-eco1``, the 1.3 netlist against the 1.1 RTL) compared the
macros as boxes at their pins, where a gated clock differs in every cycle without an access.
This attempt cuts at the SRAM wrappers instead, so that each macro gate lies inside a box on
both sides (``make lp-equiv-rtl``):

- The reference is the 1.1 RTL with the lane stages holding while their valid bit is low
  (``lp/lane_hold.patch``), the one difference that the specification states.
- The candidate is the 1.3 RTL synthesized with the three wrappers as boxes, with release 1.1's
  wrapper files standing in for their ports and the four wrapper ``scan_en`` pins cut, since
  ``scan_en`` is held at 0. A second job proves that netlist equal to the 1.3 RTL, so the two
  jobs together compare RTL with RTL.
- The register-group gates are taken as enables.

The link job ended EQUIVALENT in 23 s. The main job ended INCONCLUSIVE (no relation found
between the registers, about 2,500 of them unpaired) in 8 min 46 s, and so did every variant
tried: the lanes loading x instead of holding, the reset named, and another synthesis of the
candidate. Among the unpaired registers the tool named pack's result entries, an array written
by index in 1.1 and registers of each entry's gate block in 1.3, which looks like the main
obstacle. The spoiled case (``lp-equiv-rtl-bad``, the clear term taken off one counter gate's
enable) was undecided as well, so the check has not been seen to catch a fault. Both stay in as
listed misses.

A second route compared the changed units one at a time (``make lp-equiv-units``, 10 min 5 s):
each 1.3 unit synthesized with the SRAM wrappers as boxes, proved against its own RTL and
against the 1.1 unit with the lane stages held, with ``scan_en`` at 0 (the 1.1 unit gets it as an
unread input, because the tool refuses a port that one side lacks) and the group gates as
enables:

==============================  ===========================  ======================  ==============
unit                            against the 1.1 unit         against its own RTL     spoiled case
==============================  ===========================  ======================  ==============
clock gate, ICGx4 and ICGx2     EQUIVALENT, 1.4 and 1.3 s    EQUIVALENT              NOT-EQUIVALENT
status                          EQUIVALENT, 1.6 s            EQUIVALENT              NOT-EQUIVALENT
stack                           EQUIVALENT, 1.4 s            EQUIVALENT              NOT-EQUIVALENT
store                           EQUIVALENT, 1.7 s            EQUIVALENT              NOT-EQUIVALENT
register bank                   EQUIVALENT, 1.7 s            EQUIVALENT              NOT-EQUIVALENT
lane                            EQUIVALENT, 13.5 s           EQUIVALENT, 78.1 s      NOT-EQUIVALENT
walker                          EQUIVALENT, 1.7 s            EQUIVALENT              NOT-EQUIVALENT
pack                            INCONCLUSIVE, 157.9 s        EQUIVALENT, 4.5 s       NOT-EQUIVALENT
pack, 1.1 entries as registers  INCONCLUSIVE, 281.6 s        EQUIVALENT, 4.3 s       not run
top, changed units as boxes     EQUIVALENT, 9.8 s            EQUIVALENT, 3.7 s       NOT-EQUIVALENT
==============================  ===========================  ======================  ==============

Each spoiled case takes one enable term off a gate of that unit, or crosses or shifts the lane
valid bits, and ``make lp-equiv-units-bad`` passes only if every one ends NOT-EQUIVALENT. With the
pack's entries written as registers of each entry on the 1.1 side (``lp/pack_entries.patch``,
itself not proved equal to the plain 1.1 pack) every register paired, but the 17 pack gates had
no partner, and the job again ended with no answer, also with the reset named. So the chain of
unit proofs is broken at pack, ``lp-equiv-units`` fails and is a listed miss, and the lane
stages' hold itself rests on the specification's argument. The top run compares with
``control_rule: off``, so crossings and glitches are not checked there.

The gate in front of each macro clock is argued apart by a proof of its own
(``make lp-equiv-wrapper``, a formal proof with the open tools, since the equivalence tool left
the wrapper undecided: it takes the memory model's x after a cycle without a read as a value,
where the gated wrapper holds the last read). With ``scan_en`` at 0 the macro clock rises at
exactly the rising core edges at which the enable is high, with ``ce_in``, ``we_in`` and
``addr_in`` equal to the wrapper's inputs, for each of the three wrappers, by base case and
induction. The proof assumes inputs that are stable at rising edges and a start with the clock
low, and models the kit's gate by its function (a latch and an AND). That the memory does
nothing on an edge with ``ce_in`` low rests on its model's source, and ``wd_in`` is not probed.
``lp-equiv-wrapper-bad`` (the gate opened by ``we_in`` in place of the enable) fails for every
wrapper.

Structure of the gated netlist
------------------------------

``make check-gate-tree`` traces the clock pin of every flop of a routed DEF up through the
tree's buffers and inverters to the first clock gate and on to the clock port, and every
macro's clock pin to its gate, whose ``ENA`` must come from the same net as the macro's
``ce_in`` with the same inversion. The expected gate of each register is in
``lp/gate_map.tsv``, written from the specification's gating tables, and a flop that matches no
row fails. On release 1.3's routed database it passed with 8,707 flops, 10 macros and 74 gates:
7,364 flops gated, 1,292 free on ``core_clk`` and 24 on ``fabric_clk``, and the spare flops and
gates tied. On the 1.4 database (run c3) it passed with the same counts and 36 spare flops.
``check-gate-tree-bad`` fails on a store record flop moved onto the snapshot gate's tree and on
payload bank 1's gate enable moved to bank 2's ``ce_in``. The check reads names after
synthesis and the DEF's connectivity only, and does not judge what a group gate's enable
carries, which the gate checker covers in simulation.

Shift timing of the gated registers
-----------------------------------

The kit's clock gates (``ICGx1`` and larger in the SEQ libraries) carry three CLK to GCLK arcs:
two with ``when : "(ENA) + (!ENA * SE)"`` and ``"(!ENA * !SE)"``, each with a falling edge
only, and one without a condition, the only one with a rising edge. ``constraints/shift.sdc``
holds ``scan_en`` at 1, which reaches the SE pin of every gate, so the first condition is
constant true and OpenSTA disables the unconditioned arc (``report_disabled_edges`` shows
``CLK GCLK constant SE=1``). No rising edge then reaches a gated register. The layout tool does
not apply that rule, and on the 1.3 database it timed the gated registers in shift with either
file, so the flow's shift repair did see their hold (the same -44.6 ps before repair). Only the
project's OpenSTA path report left them out.

``constraints/shift_gated.sdc`` sources the shift constraints, takes the case analysis off
``scan_en`` and sets it on the SE pins of the edge-triggered registers alone, which receive the
same constant as before. On the 1.3 routed database in OpenSTA this took the unconstrained
endpoints from 10,775 to 74 (the gates' SE pins), the gated clock pins with no rising arrival
from 7,374 to 0, and added 14,728 hold checks on gated registers' SI and D pins, worst +10.1 ps
at FF and +34.9 ps at SS, setup +7,746 ps at SS. Release 1.4's path report and hand-off views
read it (``REPORT_SHIFT_SDC``). The gates' ENA checks under ``!SE`` are timed in shift too, which
adds pessimism only.

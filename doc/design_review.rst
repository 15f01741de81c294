let_builder design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the
plan, and again after each change of the architecture. Each finding below was worked as a
concrete failing case. The table gives the fix, or the reason for none, and the test or run
that covers it. Bench runs are named by their ``+test`` argument. Results name the run that
gave them and are listed in the table of runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Four peers accept all eight children of an opened root. 28 items arrive in 7 cycles at
       a single-port queue macro that takes one access a cycle, so results are lost and the
       walk slows to a node in three cycles.
     - high
     - 16-entry result buffer in pack with issue reservation, one item a cycle with the
       payload read then, queue used only by lanes without credit or with stored flits
     - ``figures`` (``sibling_stall_cycles`` 0, ``stream_gap_cycles`` 1), ``backpressure``
   * - DR-2
     - Lane 0 has used all its credits and the core is reset alone. A counter reset to 16
       overflows the peer when the credits come back, and one reset to 0 waits forever if
       they were already back.
     - high
     - credits start at zero and the network interface, sharing the core reset, returns them
       afterwards. An abandoned pass sends no end flits. The result pipe's valid bits take
       the port reset
     - ``core_reset`` (mid-pass, mid-credit-return, every cycle of result-bus traffic)
   * - DR-3
     - A node whose child group contains itself makes the walker replay the same siblings
       without end, and no check fires.
     - high
     - every child base must lie above its node (``child_order``), and the descent count is
       bounded (``walk_bound``)
     - ``malformed``
   * - DR-4
     - The 34-bit radius, the centre and a 10-bit base with an 8-bit mask leave 4 bits of the
       record for a bucket pointer of up to 896 leaves.
     - medium
     - one 14-bit field holds the child base or the bucket pointer
     - ``workload`` trees use all 14 bits and radii up to the field's maximum
   * - DR-5
     - A register bank with an internal reset synchronizer loses the first write that the
       master starts as soon as the fabric reset ends.
     - medium
     - synchronous resets at the ports, the address phase takes the port reset, and
       ``ahb_hreadyout`` holds the transfer until the domain is out of reset
     - ``fabric_reset`` (a write and a read in each of the first four cycles)
   * - DR-6
     - The bench figures used one peer, so a design that walks four-peer groups at a node in
       three cycles passed.
     - medium
     - the figures are taken over a group of eight siblings accepted by every lane's peer
     - ``figures``, and its one-peer run with a credit held back
   * - DR-7
     - A flit that bypasses an empty queue overtakes a stored flit that is being read, and a
       bucket item that skips the payload read overtakes a node item.
     - low
     - one fixed-latency path for every item kind, and a queue is empty only with no flit
       stored and none being read
     - ``backpressure``, Murphi link model
   * - DR-8
     - ``ICGx1`` at 15 fF takes about 118 ps at SS, a third of the insertion limit, on a
       513-flop bus column.
     - medium
     - one clock-gate wrapper, gates split into 128-flop groups and sized by load
     - skew and insertion script after the first clock tree (not run yet)
   * - DR-9
     - The final add, the three-way sum and the compare take about 1.74 ns at SS in one
       stage.
     - low
     - compress to two rows in one stage and take only the sign in the next
     - placed timing at SS, ``figures`` (``descent_cycles``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R2-1
     - The walker ends while pack still holds node items without credit, a new load
       rewrites address 5, and the sender then reads the new payload for the old node.
     - high
     - ``load_ready`` stays low from a pass's start until the sender has taken the last end
       item and the last payload read has been made. A pass waits for ``load_last``
     - ``races``
   * - R2-2
     - A lane with one free queue place and no credit receives three consecutive items. Each
       sees space, and two are written over stored flits.
     - high
     - the sender takes an item only when its lane's queue has a place after counting the
       lane's items already in the path
     - ``races``, Murphi link model
   * - R2-3
     - Pass B starts while pass A's flits wait in pack, and pack reads B's tags for A's
       flits.
     - high
     - each result entry names its pass buffer, and a buffer is freed when its last end item
       is taken
     - ``races``
   * - R2-4
     - A credit pulse in the first cycle after the core reset ends is dropped by a counter
       held by a registered reset copy.
     - medium
     - the credit input register and counters take the reset port directly
     - ``core_reset``
   * - R2-5
     - ``core_rst_n`` and ``fabric_rst_n`` have no input delay, so the reset paths are
       untimed.
     - medium
     - func input budgets of 590 ps and 800 ps in the port table and the constraints
     - early sign-off run on the placed layout
   * - R2-6
     - Overlapping child groups (node k with children k+1 and k+2) pass every address check
       and take about 5e10 descents.
     - high
     - descents are counted for each pass and bounded by the loaded node count
       (``walk_bound``)
     - ``malformed``

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R3-1
     - Fifteen entries are occupied and stuck behind a lane without credit. The last child
       takes the sixteenth, and the end entry has no place. The Murphi walker model found the
       same case at four entries.
     - high
     - the end entry waits for a free entry, which the sender frees as credits return. A
       failing node commits no item
     - ``backpressure``, Murphi walker model
   * - R3-2
     - A credit counted down only when its flit is sent lets the next flit see the same
       credit, so two flits leave on one credit.
     - high
     - the credit is taken when the bypass is chosen or the queue read is issued
     - ``backpressure``, Murphi link model
   * - R3-3
     - A pass starts in the cycle a first load beat is taken, and the write and the root read
       meet on bank 0.
     - medium
     - a pass starts only in a cycle in which no beat is taken
     - ``races``
   * - R3-4
     - A core reset clears the status snapshot while the fabric copies it.
     - medium
     - the snapshot takes no reset
     - ``crossing``
   * - R3-5
     - The status age was given as about 20 core cycles, where the handshake loop allows
       about 28.
     - medium
     - the bound is 40 core cycles
     - ``crossing``
   * - R3-6
     - Reads in the first fabric cycles of a core reset have no stated outcome.
     - medium
     - the bank follows the core reset within four fabric cycles
     - ``both_resets``, ``crossing``
   * - R3-7
     - The plan had no clock plan against the 350 ps insertion limit.
     - medium
     - clock tree section in the specification
     - skew and insertion script (not run yet)
   * - R3-8
     - An error at a descent point left open whether its items for other lanes are sent and
       whether several flags are set.
     - medium
     - the failing node commits no item, and every failing check sets its flag
     - ``malformed``
   * - R3-9
     - Filled M6 to M8 via arrays put M7 metal on every reserved M7 track under a strap.
     - medium
     - the via stacks stand between the reserved tracks
     - floorplan check, rule-check script on the routed database (not run yet)
   * - R3-10
     - "In pack" was not defined for ``load_ready``.
     - low
     - defined by the last end item taken and the last payload read
     - ``races``
   * - R3-11
     - A tag read at the end of the path can belong to the next pass once the buffer is
       freed.
     - low
     - the tag is copied into the item when the sender takes it
     - ``races``
   * - R3-12
     - ``pass_ready`` read literally stalls a part-filled pass.
     - low
     - high while a buffer is free or being filled
     - ``workload``
   * - R3-13
     - A beat offered at the first edge of a core reset is taken by the registered ready.
     - low
     - stated: the beat is taken and dropped
     - ``core_reset``
   * - R3-14
     - A CONTROL read right after a write had no stated outcome.
     - low
     - stated: the written value
     - ``fabric_reset``
   * - R3-15
     - A lane served from its queue while the sender still supplies it streams at half rate.
     - low
     - none: the queues only fill while a peer is short of credits, and no target covers
       that rate
     - ``workload`` reports flits a cycle
   * - R3-16
     - The reset derivation said "doubled" where the margin is smaller.
     - low
     - wording corrected. 16 cycles still covers both domains
     - ``both_resets``

Fourth review
-------------

The plan's clock-layer rule and its new spare cells were read again by a reader who had only
the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R4-1
     - The plan adds spare cells that serve no function until an ECO connects them, against the
       rule that every cell serves the function.
     - high
     - none: the spares are the block's means of a metal-only change after hand-off. They are
       counted apart from the design's instances, so the instance count and the rule on the
       design's cells are judged without them
     - rule check (b) on the spares' padding, scan check counts them apart
   * - R4-2
     - A net that drives sinks and a clock buffer counted as a leaf net, so a trunk could run on M2
       to M4 unjudged. A spare flop joined to a trunk by an ECO would do the same.
     - high
     - a leaf net drives register and macro clock pins only; any net that drives a buffer, inverter
       or clock gate is above the leaf level, in the check, the flow and the specification
     - rule check (a), 62 nets above the leaf level
   * - R4-3
     - Counting a clock gate's clock pin as a sink let the nets into the gates run on M2 to M4 (up
       to 15 um each on ten nets of the routed database).
     - medium
     - the gate's clock pin is a pin of the tree, not a sink, so those nets are above the leaf
       level
     - rule check (a)
   * - R4-4
     - Two stubs of 0.45 um over two abutting clock buffers meet at the shared edge and form a
       route between cells on M2.
     - medium
     - a stub is a group of M1 to M4 shapes that reaches exactly one pin and holds at most 0.5 um
       of wire in all
     - rule check (a), and its planted 5 um M3 wire
   * - R4-5
     - The clock ports' layer was not given, and a port on M3 or M4 could not meet the rule.
     - medium
     - both clock pins are on M5 at the north edge
     - floorplan check
   * - R4-6
     - The stub limit's reason, ten M2 tracks, is wrong: 0.5 um is about fourteen M2 pitches.
     - low
     - reason restated from the narrowest tree cell (0.54 um) and the track pitches
     - none needed
   * - R4-7
     - About 1% did not follow from the grid: 216 points of 5.5 cells each would give 2.5%.
     - medium
     - the count and its base are stated: 107 groups left by the keep-outs, 482 spare cells and
       107 tie cells, 1.2% of the design's 40,833 placed instances
     - placement stage log
   * - R4-8
     - The chains were said to run through every flop, but the spare flops' scan inputs are tied; a
       spare flop used by an ECO would be unscanned, and a used spare gate would stop its flops
       shifting.
     - medium
     - unused spares stand outside the chains and are counted apart; an ECO stitches a used spare
       flop into a chain and ties a used gate's SE to scan_en
     - scan check
   * - R4-9
     - The exemption for unclocked pins names only the spare flops; the spare clock gates have tied
       clock pins too.
     - medium
     - none: the constraint check reports the flops' clock pins only, and the gates' tied pins are
       not reported as unclocked
     - placement stage log, no other unclocked pin
   * - R4-10
     - dont_touch through the ECO stage would block the ECO that the spares exist for.
     - low
     - an ECO releases the spares that it uses
     - none needed
   * - R4-11
     - An ICGx1 spare at 15 fF takes about 118 ps, more than the skew limit.
     - low
     - a used spare gate takes its clock at the level of the existing gates and drives few flops
     - none needed
   * - R4-12
     - The Power section restated the clock-layer rule without the stub allowance.
     - low
     - stated once, in the clock tree section
     - none needed

Release 1.1 review
------------------

Release 1.1 (CONTROL.clear also holds ERRORS at zero, made as a metal-only ECO) was read
against the requirements by a reader who had only them, the specification and the interface
manual.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R11-1
     - ID and the register map are the same in both releases. On a 1.0 block a clearing loop
       that reads ERRORS until zero never ends.
     - high
     - none in the block: release 1.1 must leave the register map as it is. The interface manual
       says that the release is taken from the chip's version record and that the wait is bounded
     - ``clear_errors`` fails on the 1.0 RTL
   * - R11-2
     - Software can't see when the core has taken the clear. A read up to 47 ns old returns an
       earlier zero, software drops the clear, and the core never takes it while a long pass
       walks, so an older flag survives.
     - medium
     - the clearing sequence holds passes with CONTROL.hold first and counts only reads issued
       60 ns or more after each write
     - ``clear_errors``
   * - R11-3
     - A pass that starts while the core's clear bit is one loses its flags. Dropping hold and
       clear in one write can let a pass start one edge before the clear falls.
     - medium
     - ERRORS is defined from the fall of the core's clear bit, and the sequence drops the clear
       6 ns or more before the hold
     - ``clear_errors``
   * - R11-4
     - Routing the changed nets again may remove wire on M5 to M7 or change M1, and the frozen
       check named only the base layers.
     - medium
     - the sign-off configuration freezes every layer from V4 up. The layer comparison with the
       1.0 DEF found changes on M1 to M4 and V1 to V3, on M1 only the enclosures of V1 vias
     - frozen check, ``make eco1-layers``
   * - R11-5
     - If the ERRORS flops sat behind a clock gate enabled only by a flag, a D pin forced to zero
       would not clear them.
     - low
     - none needed: their leaf nets come from the core tree with no gate above, stated in the
       specification
     - netlist query, sign-off ``rtl`` check of the ECO netlist against the patched RTL
   * - R11-6
     - The snapshot row called the 40-cycle read age one handshake loop. The two documents named
       different edges for retaking the clear after a core reset. Two 1.0 rows (credit above
       16, CONTROL written during a pass) lacked their 1.1 exceptions.
     - low
     - the age bound is given once in section Registers, the edge is the first at which the
       domain is out of reset (the synchronizer has no reset), and both rows are qualified
     - ``clear_errors`` (core reset during a clear)

The bench checks these rows from the ports alone, and some only loosely. The cycle in which a
snapshot is captured can't be seen, so the snapshot row is checked by reads that switch once
from the old value to zero within the read age. Whether a flag raised at the take is read back
is left to chance. No flag can be raised from the ports in the first cycles after a core reset,
so a core that took the clear a few cycles late after a reset would pass. In simulation hold
and clear always resolve at the same edge, so the hazard of R11-3 is not produced, and a single
write of zero would pass too. In simulation every drop of the clear switched at the second edge
after the write, so a core one edge slower would also pass.

Release 1.2 plan review
-----------------------

The plan of the 1 GHz level (core period 1,000 ps, every other limit as released, the bench
locked) was read by one reader against the budgets and limits. The port budgets, the reset
lengths, the descent bound with a further pipeline stage, the SLVT share and the drop at 1 GHz
were recomputed and left room. The five findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G-1
     - A timing miss is listed in ``signoff/pending`` while the locked bench folder brings
       ``tb/pending``: with both lists in the checkout every sign-off run of every level stops
       with an error.
     - high
     - one list, ``signoff/pending``. The lock copy leaves ``pending`` out, so the project holds
       no ``tb/pending``. Nothing is open in release 1.2, so no list is committed
     - each level's ``lock`` and ``design`` checks passed once with a one-row
       ``signoff/pending`` in place, and stopped with SIGNOFF ERROR once ``tb/pending`` stood
       beside it (probe, not committed)
   * - G-2
     - A register split in the lane or read path raises the model's in-flight depth from 6 to 7.
       Regenerating the case files changes the locked backpressure file, and not regenerating
       fails the model's ``--check``.
     - high
     - no pipeline stage was added: the 1.2 RTL is release 1.1's, so the depth stays 6 in every
       release, the model is unchanged and the case files stay as generated. Had a stage been
       added, the depth would have become a setting of the model per release with tests of its
       own
     - model unit tests and ``--check``; lock check (0 of 8 locked files changed)
   * - G-3
     - The locked list admits any row, so a bench, mutant, coverage or equivalence failure of
       the 1.2 RTL could be listed as open and the job called done.
     - high
     - only a timing row may stand, after three recorded attempts. None is needed: the level
       met timing in its first layout
     - the level's whole sign-off (run g2): bench, mutants, coverage, equivalence, lock and
       frozen pass
   * - G-4
     - At a core period of exactly 1,000 ps the 2,000 ps fabric clock is locked in phase: each
       fabric edge falls 129 ps before a core edge in every run, so the crossing, reset and race
       runs see one interleaving only, where at 1,176 ps the edges walked across the core cycle.
     - medium
     - the seven runs that cross clocks (``core_reset``, ``fabric_reset``, ``both_resets``,
       ``crossing``, ``races``, ``handshake``, ``clear_errors``) give ``+period_ns=0.998``
       ahead of the one that sign-off appends, and the first wins
     - those runs at 0.998 ns, phases below
   * - G-5
     - A 1.2 patch in ``eco/`` is picked up by the 1.1 build, which applies every patch there,
       so 1.1 no longer equals its metal change; a parameter in ``rtl/`` edits the frozen 1.0 RTL
       that the 1.1 patch must apply to.
     - high
     - the 1.2 sources live in ``ghz/``: a make include, the design description and the patch
       series ``ghz/rtl/*.patch`` (empty), applied with release 1.1's two patches to a copy in
       ``build/ghz/src``. ``rtl/`` and ``eco/`` are as released
     - 1.0 rebuilt equal to run r08 but for the date line; 1.1's equivalence and frozen checks
       in the clean-clone ``make signoff``

Phases of G-4. The bench steps time in picoseconds, so the core period must have an even
number of picoseconds for the run to apply it exactly: 0.998 ns gives a half period of 499 ps
(0.997 ns would be rounded to 0.998 ns, as sign-off reported in run g2). Core edges rise at
0.499 + 0.998 k ns and fabric edges at 1.371 + 2 j ns, so the j-th fabric edge falls
(872 + 4 j) mod 998 ps after the last core edge. It moves 4 ps a fabric cycle and crosses the
whole core cycle every 249.5 fabric cycles (499 ns); successive sweeps are offset by 2 ps. The
runs end at about 3 us (``fabric_reset``), 4 us (``core_reset``, ``both_resets``, ``races``),
19 us (``handshake``), 25 us (``crossing``) and 45 us (``clear_errors``), as the simulator reports
them to the microsecond, so each sweeps the core cycle at least 5 times and meets every phase to
within 2 ps. At 1,000 ps the phase would be 871 ps in
every cycle, and at 1,176 ps it steps by 824 ps a fabric cycle. The other five runs take the
1,000 ps that sign-off appends.

Release 1.3 plan review
-----------------------

The plan of the power-recovery level (release 1.1's function at 1,176 ps, macro and register
clocks gated, every limit as released, workload power at most 45 mW at TT, the bench locked)
was read by one reader against the RTL, the bench and the released power report. From the
released workload's activity, record and payload bank 0 are enabled in about 39% of cycles,
the queue in 3.6%, the stack in 1.8% and the other six macros never, and the macro clock pins
take 22.9 mW of the 24.2 mW of Liberty macro power, so gating the ten macro clocks alone gives
about 43.9 mW. The queue's combinational enable at a gate, insertion, hold at the macro
inputs, start-up of the gate latches from reset flops, the qualified crossing with a gate, the
scan enable on the gates, padding, spares and the drop were found sound. The five findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - A gate enabled only by its group's load condition and the domain reset misses the other
       clears. A malformed pass fails with the stack full while neither push, pop nor refill is
       high, so the stack keeps its entries and the next pass streams foreign nodes. An idle
       CONTROL.clear opens no counter gate, so PASSES and ERRORS keep their values. A long core
       reset leaves the bank's copies unclocked, so PASSES reads its old count in reset.
     - high
     - every gate's enable is the OR of every condition under which its registers change
       (load, own and port resets, ``failure`` for the stack, ``clear`` for the counters and
       ERRORS, ``core_in_reset`` for the bank's copies), and the conditions stay in the
       registers' next state (specification, section Clock gating)
     - the bench's reset runs, ``malformed`` and ``clear_errors`` on the 1.3 RTL and on its
       netlists (sign-off bench and gate-level runs); ``make check-gates``, whose stack,
       counter and copy checks require a pulse wherever those registers must change
   * - P-2
     - The planned gate checks need signals inside the design, which the sign-off bench may not
       reach, and the bench already has its twelve runs. A check that compares a gate's output
       with its own enable passes when a mutant sticks the enable's decode on. The model's X on
       an idle macro never shows in the two-state bench simulator.
     - high
     - a bound checker with its own make target, as the lane-index checker has, whose expected
       pulses come from other signals (an issue, payload read or load beat to the bank one
       cycle earlier, a queue pointer that advances, the stack's depth), and which takes read
       data from a gated macro only behind a read pulse at its pin one edge earlier
     - ``make check-gates`` over the twelve bench runs, ``make check-gates-bad`` (record bank
       1's gate forced open fails), ``make check-gates-survivors`` (the three gate enables that
       the mutant check left stuck open fail)
   * - P-3
     - The lane stages, the walker's node pipeline, pack's path registers and the address
       registers load at every edge in release 1.1. Gated by their valid bit they hold instead,
       so a rule of "every register, cycle for cycle" fails, and so does a register-by-register
       proof against release 1.1.
     - medium
     - only the lane stages are gated among the free-running groups, each by the walker's valid
       bit of the stage before, and the specification states why nothing reads them while it is
       low. The rule is every port, and every register that loads under an enable in release 1.1
     - the locked bench's twelve runs with release 1.1's workload figures; the equivalence of
       the 1.3 netlist with the 1.1 RTL, with the gates taken as enables (``make
       lp-equiv-eco1``), which the tool cannot decide at the macros (see the level's record)
   * - P-4
     - Idle power over a quiet microsecond has no stimulus: the workload run keeps the result
       bus busy to its end, the longest quiet wait of any run is about 0.35 us, and the bench
       may not gain a thirteenth run.
     - low
     - an idle simulation of the final netlist of the project's own (reset, then 1,000 quiet
       core cycles), with the timing tool's power report on that activity at TT; an estimate,
       not a goal
     - ``make idle-power`` on release 1.1 and 1.3, in the level's record; ``make
       idle-power-bad`` (a wrong scope annotates nothing and fails)
   * - P-5
     - The level's configuration includes a locked limits file that the lock did not hold, so
       every run of the level would stop with an error.
     - high
     - ``signoff/let_builder_lp.limits.toml`` copied from the lock and committed on its own
     - ``signoff validate`` and the lock check of every run of the level, CI's included

Release 1.4 plan review
-----------------------

The plan of the area-recovery level (release 1.3's RTL and limits laid out in a 2:3 die of at
most 33,208 um2, pins kept on their edges and in their order) was read by one reader against
the released floorplan script, the macro LEFs, the runs and the layout manual, with a model of
the released floorplan script applied to the smaller die (148.788 by 223.182 um, core 146.772
by 219.24 um, a middle band of 51 um against 79.1 um). The die, the 58% utilization at the
floorplan, the bus's share of the band's tracks, the vertical crossings, the edge pin counts,
insertion, the drop and the CI time were found sound. The five findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - A-1
     - The 1.3 arrangement shrunk as it stands takes all 28 um of lost height from the middle
       band. The six lanes alone need about 3,380 um2 placed there, 64% density before the
       walker against the placer's 62%. Pack's padded result-entry flops (687 um2) overfill
       the pocket above the queue (1,003 um2), and the stage regions at 25% admit about 225 um2
       against 202 um2 of padded stage flops.
     - high
     - a cell-area budget by region in the plan (specification, section Release 1.4
       floorplan), with the units that leave the band named (half the lanes and the intake to
       the north gap, pack's entries into the queue channel) and the stage regions sized from
       their padded flops
     - ``make compact-budget`` (``scripts/area_budget.py``) on the first placement, the
       density by region in the level's first run record
   * - A-2
     - Bus pins on M4 alone need 49.25 um at two-track spacing, 97% of the band, and the chip's
       M6 bus nets would change layer.
     - high
     - every pin on the layer that release 1.0 gives it, the bus alternating on M4 and M6
     - the floorplan check's pin layers and order (``make compact-check-floorplan``)
   * - A-3
     - Re-running 1.0's bus-pin code at the new mid-height rounds the M4 and M6 bases apart and
       swaps 65 adjacent pairs on each edge. Copying 1.0's pin boxes puts pins off the smaller
       die, and a new run of the pin placer reorders the north and south pins.
     - high
     - each pin mapped from the routed 1.0 layout by its rank along its edge, the bus by one
       shift of a multiple of 0.192 um, north and south pins by whole M5 tracks, closed up at
       the ends (``flow/pin_map.tcl``)
     - the floorplan check against the routed 1.0 layout, and the sign-off's frozen
       ``pin_order`` and ``ports``; ``make compact-check-floorplan-bad`` (two swapped bus pins
       and a centred queue fail)
   * - A-4
     - A queue centred in the smaller core leaves 8.34 um on its pin side, where its 256
       read-data escapes take 87% of the channel's tracks after the reserve.
     - medium
     - the queue halo to halo against the east pair, a pin channel of 14.49 um, the stream
       strip and pins kept under it
     - global route of the first floorplan, gcell edges over the reserve beside the queue
       (``scripts/congestion_edges.py``), in the run record; the floorplan check's channel width
   * - A-5
     - The 1.3 spare grid of 13 by 18 on the new core leaves about 68 groups, 0.71% of the
       placed instances.
     - low
     - a spare grid of 16 by 24 (``SPARE_GRID``)
     - the spare count in the level's first routed record

Release 1.5 plan review
-----------------------

The plan of the functional ECO on the routed 1.4 database (a read-only REVISION register at
0x020 whose 16 bits are set by metal, the metal-only edit of the value shown once, and two items
carried from release 1.4) was read by one reader against the register bank RTL, the interface
manual, the released ECO scripts and configurations, the own checks' make files and the
sign-off command's documentation. The read path's budget (2,000 - 800 - 60 = 1,140 ps, about
1,086 ps after OCV), the absence of new flops, crossings and scan changes, the reads during and
after each reset, the reach of a metal edit with both tie kinds present, the tie cells'
equivalence to constants, and the CI and build budgets were found sound. The five findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E-1
     - Releases 1.0 to 1.4 read zero at 0x020, so software that reads zero still can't tell
       whether CONTROL.clear clears ERRORS. A 1.5 bench that reads 0x0105 says nothing about
       those blocks, so R11-1 can't be closed.
     - high
     - R11-1 stays open for the blocks that read zero, with the bounded wait as its answer; a
       row of its own for the REVISION register
     - the bench's REVISION sections in ``core_reset``, ``fabric_reset``, ``both_resets``,
       ``handshake`` and ``clear_errors``; the interface manual's clearing sequence for both
       cases (section Clearing)
   * - E-2
     - The field's wrapper instantiates the kit's tie cells, whose models are in the kit's
       combinational model file. The own checks that compile the RTL with the macro models and
       only the sequential model file stop on an unknown module. Sign-off needs no model for
       kit cells, so CI does not see it.
     - medium
     - the model file with the tie cells joins the file lists of every own check that compiles
       the RTL, and each check's spoiled case is run again
     - the own checks of the 1.5 level and their spoiled cases (``make eco2-checks``)
   * - E-3
     - The frozen ``layers`` list names the layers that must stay. A list of the layers that
       may change freezes exactly the layers that the edit rewires and fails, while the layers
       it must not touch go unchecked.
     - medium
     - the metal edit's ``layers`` lists every layer that stays (V4 to M9); its record names
       the layers touched, from a comparison of the two DEFs
     - the metal edit's frozen check (``make eco2-metal-signoff``) and ``make eco2-metal-layers``
   * - E-4
     - An assertion on lane-stage signals inside the bench breaks the bench's gate-level runs,
       where the flat netlist has no lane-stage names.
     - medium
     - a checker bound to the RTL outside the bench, as the gate checker is, with its own
       target over every bench run and a spoiled case
     - ``make check-lane-hold`` and ``make check-lane-hold-bad`` among the own checks
   * - E-5
     - The bench takes 0x0105 from the specification while the edit's RTL and netlist hold
       0x0106, so a whole sign-off of the edit fails its bench whatever the layout.
     - low
     - the edit is checked with ``--only`` the frozen, equivalence and layout groups, and its
       record says that the bench and the rest were not run
     - the metal edit's record (run e3)
   * - E-6
     - The register REVISION itself (release 1.5): 0x0105 at 0x020, read-only, read during and
       after each reset, written at every size, and the neighbouring unlisted word 0x024.
     - high
     - the field's tie cells behind ``let_revision``, one AND-OR leg a bit after the 1.4 read
       mux; its bench sections hosted in five of the twelve runs, since the sign-off command
       allows twelve
     - the bench on RTL and both netlists (sign-off), ``make eco2-revision-runs`` and
       ``eco2-revision-runs-bad`` (every host run fails on REVISION on the 1.4 RTL),
       ``make eco2-equiv`` and ``eco2-equiv-bad`` (fails at ``ahb_hrdata``), the reference
       model's register map tests

R11-1 stays open for the blocks that read zero at 0x020 (releases 1.0 to 1.4): their answer is
the bounded wait of the clearing sequence and the chip's version record. From release 1.5 a
block reads its release at 0x020, so software can tell it apart.

Release 2.0 plan review
-----------------------

The plan of the 2,048-node derivative (records and payloads in eight 256x256 macros, two nodes
a word, node addresses of 11 bits, REVISION 0x0200, a new outline at 46%) was read by one reader
against the released specification, interface manual, RTL, gate checker, floorplan script, case
generator, run records and the kit's macro views. The macro's timing and clock energy (equal to
the 256x128's), the read margin for a half select without a new stage, the stack entry's room,
STATUS bit 27, REVISION 0x0200 under the clearing rule, the macro allowance, insertion delay in
a larger die and the make signoff budget were found sound. The five findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K-1
     - The case generator fills bits 127:124 of internal records with random values, which
       release 1.x ignores. In release 2.0 bit 124 is child base bit 10, so about 90 internal
       nodes of the opening and workload cases and 28 of the backpressure case read a child
       base 1,024 higher and end in ``child_range``. The released cases do not give the same
       streams.
     - high
     - the cases are made again by the model at 2,048 nodes (bit 124 meaningful, 127:125 still
       random); the released trees with bit 124 of internal records cleared must give release
       1.5's streams; the integration notes say that the tree-build block must write bit 124
     - the released trees with bit 124 cleared on the 2.0 RTL against release 1.5's streams,
       and the regenerated cases against the model (the 2.0 bench, ``make derivative-cases``)
   * - K-2
     - Four 256x256 payload macros (133 um), two pair channels, the queue (33.25 um) with its
       14.49 um pin channel and the halos need about 220 um in the south row, and more with
       channels sized for 1,046 escapes, while the 46% outline gives a core about 209 um wide.
       Release 1.4's queue placement in that row overlaps the west pair.
     - high
     - the core width is derived from the macro rows first, and the queue leaves the payload
       row for the band above the gap between the payload pairs, with the stream output
       registers in the gap beside the stream pins
     - the floorplan stage alone with the level's floorplan check (macro overlap, channel
       widths, die area), ``make derivative-check-floorplan`` and its spoiled case
   * - K-3
     - The plan named the 2,048th beat as one that ends a load on an even address, but it is at
       address 2,047 and completes a pair. It also described a held node written after
       ``load_last``, a write in a later cycle that could meet the first read of a pass on bank 0.
     - high
     - a last beat at an even address is written in its own cycle with the odd half zero; the
       2,048th beat completes its pair
     - the bench's sections with ``load_last`` at 2,046 and at 2,047 and a load of 2,048 beats
       without it, each read back by a walk; the store proof
   * - K-4
     - Release 1.3's gate checker expects a record and payload gate pulse one cycle after every
       load beat, on the bank of address bits 9:8. In release 2.0 an even beat that is not the
       last reaches no macro and the bank is bits 10:9, so the checker fails on the first even
       beat, and opening the gate on every beat to satisfy it would break the rule that a macro
       gate follows ``ce_in``. The gate map has no row for the pairing register.
     - medium
     - the specification states which beats reach a macro; the 2.0 level's gate checker takes
       that rule and its gate map gains the pairing register's row; a spoiled store whose gates
       open on every beat must fail
     - the gate checker over the twelve runs of the 2.0 bench and its spoiled copy
       (``make derivative-check-gates`` and ``derivative-check-gates-bad``); the gate tree check
       on the 2.0 database
   * - K-5
     - An induction over the store with the project's macro models holds eight 256x256 macros
       (524,288 bits) and the held beat. In release 1.3's pack proof a single 64x256 model did
       not close within 40 minutes with any engine and closed only with the macro cut. A proof
       that times out fails.
     - medium
     - the property is stated for one free address held constant, with the macros cut to a
       model of the word that holds it, and the proof's file says what that leaves out
     - the store proof and its two spoiled stores (``make derivative-store-proof`` and
       ``derivative-store-proof-bad``)

Release 2.0.1 plan review
-------------------------

The plan to close the verification gaps of release 2.0 and to sign off the metal-only edit of
release 1.5 whole, with no change to any design, was read by one reader against the release 2.0
specification, interface manual, store proof, bench patch, make targets and records. Five
findings, each fixed in the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V-1
     - A spoiled store that writes the whole word on every even beat was to fail a widened proof.
       Loads rise from address 0 and every odd beat rewrites the word that its even beat wrote,
       so no loaded node changes, the bench passes on that store, and no property of the reads
       can fail it. Tracking both nodes of a word adds nothing that the free address does not
       already cover.
     - medium
     - the harness asserts the specification's access rule (a macro write only after an odd beat
       or an even last beat, ceil(N/2) writes a load) as ``access_rule``; the two-node item is
       dropped
     - ``make derivative-store-proof`` (proof by induction with the rule); ``make
       derivative-store-proof-bad``: the every-beat store fails ``access_rule`` at step 3 of the
       base case, and no read fails beside it
   * - V-2
     - Address bits 9:8 and 10:9 agree below 256, so a store that takes the bank from bits 9:8
       gives a counterexample from reset only after about 263 steps, against a base depth of 8 and
       a task time-out of 900 s, inside ``make derivative-checks``.
     - medium
     - task ``midload`` starts in a load with no reset, the harness's relations assumed at its
       first step and the write index free from 252 to 255; no check from reset is kept
     - ``midload`` passes on the design in seven steps with writes at 256 and above covered; the
       bank store fails it on ``access_rule`` and ``write_target`` at step 2. A bounded check
       from reset to depth 262 was still at step 255 after 15 minutes and was stopped, so no
       target holds it
   * - V-3
     - The proof left reads during a load out, and in release 2.0 a read that meets an even beat
       takes the write address and returns the old word flagged valid. The harness has the reads
       as free inputs, so a property of the walker can't be proved there, and the bench would see
       a collision only by chance.
     - high
     - the harness assumes no record or payload read while loading or in a cycle with a beat
       (``reads_outside_load``), listed as left out; a checker bound into ``let_store`` holds the
       assumption over the twelve bench runs
     - ``make derivative-check-store-reads`` and ``derivative-check-store-reads-bad`` (row C-2)
   * - V-4
     - The metal-only edit's configuration included release 1.5's limits under another name, so
       its lock item fails. ``runs/signoff.csv`` had no rows for it, so the first whole run fails
       on record. A bench patch named like release 1.5's REVISION patches would be applied to the
       1.5 and 2.0 sources, making the 1.5 bench expect 0x0106 and the 2.0 bench patch fail.
     - high
     - the lock holds release 1.5's limits under the edit's name; the expected value is set in the
       edit's own source copy; one ``--record`` run, its rows committed, then a second run
     - ``--only lock`` (3 of 3, commit 7f15e0d), the ``--record`` run at e8f0ff9 and the run with
       the record check at 2738d05 (row C-9, record e3)
   * - V-5
     - Recording ``let_builder_2k`` again after the bench change would write all of its recorded
       figures afresh without comparing them, power among them, so a new section in the workload
       run or a stale build would replace release 2.0's figures silently.
     - medium
     - no new section in the workload run; the level is signed off whole with ``--release`` and
       without ``--record``, against release 2.0's rows
     - ``signoff run signoff/let_builder_2k.toml --release`` at commit 6d5d5b0, with the opening
       trees replayed whole: SIGNOFF PASS, 30 passed, record 24 of 24 against release 2.0's rows,
       every figure of run d1 again, so nothing was recorded again (record *Release 2.0.1*)

The checks that release 2.0.1 adds, and what each covers:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C-1
     - The store proof did not check the number of macro writes or the odd half of a word after an
       even last beat. The old harness proved the every-beat store by induction, and a store that
       leaves the odd half with old data passes the bounded check of the reads.
     - medium
     - ``access_rule`` at every macro's pins (a write exactly in the cycle after an odd beat or an
       even last beat, to that beat's bank in both stores and to word bits 8:1), and ``odd_zero``
       on the cut word from the even last write until the word is written again or a core reset
     - ``make derivative-store-proof``: induction passes with both (47 s) and the cover reaches
       ``odd_zero_held`` at step 4; ``derivative-store-proof-bad``: the every-beat store fails
       ``access_rule`` at step 3, ``tests/cases/store_odd_half_kept.sed`` fails ``odd_zero`` at
       step 4, the even-last-dropped store fails ``access_rule`` at step 3, and the half-swapped
       store fails ``record_read`` at step 6
   * - C-2
     - The assumption that no read meets a load was not checked in the design around the store.
     - high
     - ``derivative/let_store_read_checks.sv``, bound into ``let_store``, fails any ``issue`` or
       ``payload_read`` while ``loading`` or ``load_accept`` is high, and any unknown value, out of
       reset
     - ``make derivative-check-store-reads``: twelve runs pass, 40,668 record and 15,358 payload
       reads, 41,384 cycles with a load, none failed; ``-bad``: a pass start that drops
       ``~load_accept`` starts on the first beat of a load in ``races`` and fails the checker with
       a record read while loading. A start that drops ``~loading`` alone finds ``tree_loaded`` low
       and reads nothing, so only the bench fails it; no spoiled case fails the beat-cycle term
   * - C-3
     - Follow-up of K-5: the bank store gave only an induction failure, not a counterexample.
     - medium
     - task ``midload`` (V-2)
     - ``make derivative-store-proof-bad``: counterexample at step 2, ``access_rule`` and
       ``write_target``
   * - C-4
     - The even-last check of ``clear_errors`` (the store edges' load of 2,047 beats) was never
       seen to fail on its own: the even-last-dropped store fails that run first at node 52.
     - low
     - ``tests/cases/store_2k_even_last_upper_dropped.sed`` drops the even last beat only at
       addresses of 1,024 and above
     - ``make derivative-bench-sim-bad``: ``clear_errors`` fails, and its first error is in a pass
       on the store edges' load at node 2,046
   * - C-5
     - The stuck-open survivors' case of release 1.3 was run on 2.0 by hand only.
     - low
     - ``make derivative-check-gates-survivors`` in ``make derivative-checks``
     - the flits, copy and stack gates forced open each fail the gate checker alone (8,878, 6,013
       and 10,485 failed edges) with all 59 checks reported, while the bench passes
   * - C-6
     - Release 2.0 survivor 10: the reset term of the FLITS_SENT gate's enable stuck at one
       (``~rst_n`` in ``u_status.u_flits_gate``), so the gate passes every edge.
     - low
     - none in the design: ``let_status`` is release 1.5's, and the counter's next state keeps its
       own event, reset and clear, so an open gate changes no register and no port at any address
       width
     - killed outside the sign-off bench by ``make derivative-check-gates-survivors`` (C-5), which
       forces the enable open in ``figures`` rather than applying the mutant
   * - C-7
     - Release 2.0 survivor 12: the core's copy of the fabric reset flag stuck at not-in-reset
       (``u_sync_fabric_reset.stage2``), M-12 of release 1.0.
     - low
     - none: the 2.0 series changes ``let_sync`` and ``let_status`` in no line and ``let_regs``
       only in STATUS's count field and REVISION, so M-12's argument holds at 11-bit addresses
     - the Murphi status model takes every snapshot value as one of four values and has no
       address or count width, so it does not depend on the address width and was not run
       again; the 2.0 bench's ``handshake`` and ``fabric_reset`` runs pass with the mutant
   * - C-8
     - Release 2.0 survivor 100: the walker still descends at a node whose check failed, M-97 of
       release 1.0.
     - low
     - none: ``let_walker`` is release 1.5's text, and the 2.0 series widens only its addresses,
       counts and stack entries; the stack keeps 64 places, so M-97's argument holds at 11-bit
       addresses
     - the Murphi walker model takes nodes as indices of a tree of up to seven and a failing
       check as a mark on one node, so it has no address width and was not run again; the 2.0
       bench's ``malformed`` run, with exact node-test counts of failing passes and the descent
       bound and stack at 2,048 nodes, passes with the mutant. The full stack rests on simulation,
       as in release 1.0
   * - C-9
     - The metal-only edit of run e3 was checked with ``--only frozen,equiv,rtl,layout``: its
       bench, timing, DRC and LVS were not run.
     - medium
     - the bench of the edit's own source copy expects 0x0106, and ``make signoff`` runs its whole
       sign-off (V-4)
     - ``signoff run signoff/let_builder_eco2_metal.toml`` at 2738d05: SIGNOFF PASS, 30 passed,
       record 23 of 23, setup +64.8 ps and hold +8.2 ps, DRC and LVS clean, drop 0.50%; the
       antenna check is not applicable, as the kit's LEF has no antenna rules (record e3)

Surviving mutants
-----------------

The sign-off command's mutant check leaves three mutants alive. Each was worked as a case
against the specification. None changes a port in any sequence that the specification allows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M-12
     - Mutant: the core's copy of the fabric reset flag stuck at not-in-reset. The acknowledge then
       follows the synchronized request instead of being forced low.
     - low
     - none: a fabric reset clears the request at its second edge, and the acknowledge follows it
       down inside the 8-cycle minimum. Reads differ only for fabric resets of 3 fabric cycles or
       fewer, shorter than the specification allows
     - Murphi status model (16 core and 8 fabric cycles, 91,772 states, with the mutant's rule
       beside the design's), ``handshake``, ``fabric_reset``
   * - M-97
     - Mutant: the walker still descends at a node whose check failed.
     - low
     - none: in the failing cycle the issue is already gated off, the walker goes to its end state
       and the stack is cleared, and the group registers, descent count and bound flag are loaded
       again at the next start. The one extra stack write lands above the cleared depth and is
       written again before a pop reads it
     - Murphi walker model, with the mutant's rule beside the design's on the same inputs and
       every modelled port compared each cycle: no difference in 6,641,470 states for
       ``child_order``, ``child_range`` and walk-bound failures, and no stale group, descent count
       or stack entry read in the next pass. The model has two lanes, trees of up to 7 nodes and
       a stack of two places. ``stack_full`` was shown equal only with 8 nodes (56,296,074
       states, 657 s, past the model's time limit), so the full 64-place stack rests on
       ``malformed`` (exact node-test count of every failing pass against the reference model)
       and a simulation comparison over about 7,000 failing passes
   * - M-109
     - Mutant: the status acknowledge kept through a core reset. A request still in the core's
       synchronizer when the reset ends is acknowledged without a snapshot.
     - low
     - none: the register bank sees the core reset within four fabric cycles and clears the
       request, so the acknowledge drops before the 16-cycle minimum ends. Reads differ only for
       core resets of 6 core cycles or fewer
     - Murphi status model, ``handshake``, ``crossing``

Release 1.3 survivors. On the 1.3 RTL the mutant check chose and ran another set of mutants
(run lp3: 28 of 30, 18 of 20 in control). Two survivors are M-12 and M-97 above, as mutants 12
and 100. The other two:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M-10
     - Mutant: the reset term of the FLITS_SENT gate's enable stuck at one, so the gate passes
       every edge.
     - low
     - none needed in the design: the counter's next state keeps its own event, reset and clear,
       so an open gate changes no register and no port (specification, section Clock gating).
       The sign-off bench cannot see inside the design, so the gate checker does
     - ``make check-gates-survivors``: the gate forced open fails the checker with 661 pulses
       where none is due, while the bench passes; the same for the copy and stack gates
       (survivors 105 and 107 of run lp1)
   * - M-92
     - Mutant: bit 12 of NODES_TESTED stuck at zero.
     - medium
     - a test outside the sign-off bench, which is locked and has no room for another run. The
       bench reads NODES_TESTED around single passes, and the passes that it reads test at most
       816 nodes, so bit 12 is never read while set. The counter checker bound into the status
       unit compares each counter at every edge with the count of its own events since the last
       reset or clear
     - ``make check-counters`` (12 runs, NODES_TESTED up to 9,390 in ``opening``) and ``make
       check-counters-bad``, which applies the mutant to a copy: the checker fails at 4,096 while
       the bench passes

Unknown values
--------------

The equivalence job takes an unknown value of the RTL as any value. Every read that can give
one is an index past the last of six lanes in pack. A checker bound into pack asserts, at each
read, that the index is in range whenever the read's value can reach a register or an output.
``make check-index`` runs it over every bench run and fails on a check that no run reaches, and
``make check-index-bad`` forces the index to 6 for one cycle, which the checker must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - X-1
     - ``held[take_lane]`` in pack reads past the sixth lane when the three-bit index is 6 or 7.
     - low
     - none: ``take_lane`` is the lowest pending lane, 0 when none is pending, so it stays in 0 to
       5, and the value decides ``take`` only while an entry waits
     - lane-index check, 19,945 reads in 11 runs
   * - X-2
     - ``head_kinds[2*take_lane +: 2]``, the same index.
     - low
     - none: the kind reaches the item path, which carries it on only with ``take``
     - lane-index check, 16,667 reads
   * - X-3
     - ``tags[buffer_free_index][take_lane]``, the same index.
     - low
     - none: ``path1_tag`` is carried on only with ``take``
     - lane-index check, 16,667 reads
   * - X-4
     - ``has_credit[path3_lane]``, the index three cycles later.
     - low
     - none: ``bypass`` is anded with ``path3_valid``
     - lane-index check, 16,619 reads
   * - X-5
     - ``queued[path3_lane]``, the same index.
     - low
     - none: as X-4
     - lane-index check, 16,619 reads
   * - X-6
     - ``write_pointer[path3_lane]``, the same index.
     - low
     - none: the queue address takes it only on a write
     - lane-index check, 760 reads

Results
-------

The runs named above gave these results on the frozen RTL (commit 518836d) and the layout of
record r08 in the table of runs.

=============================================  =================================================
test or run                                    result
=============================================  =================================================
bench ``workload``, ``opening``                pass
bench ``figures``                              pass: ``descent_cycles`` 7, ``sibling_stall_cycles``
                                               0, ``stream_gap_cycles`` 1, node tests of every
                                               pass equal to the reference model's
bench ``backpressure``, ``malformed``          pass, node tests of every failing pass equal to
                                               the reference model's
bench ``core_reset``, ``fabric_reset``,        pass
``both_resets``, ``crossing``
bench ``races``, ``handshake``                 pass
lane-index check over the 11 bench runs        pass, every read in range, and fails on a forced
                                               index
Murphi walker, link and status models          pass (6,641,470, 242,586 and 91,772 states), and
                                               each fails on its broken copies
mutants                                        29 of 30 caught, 18 of 20 in control (r08)
early sign-off run on the placed layout        pass
placed timing at SS                            +52.7 ps (run r02), +73.5 ps routed (r08)
whole sign-off run                             SIGNOFF PASS (r08)
floorplan check                                pass, and fails on a turned macro
skew and insertion script                      pass: 34.6 ps and 221.7 ps at SS, extracted (r08)
rule-check script                              rules (a), (b) and (c) pass (r08), and each fails
                                               on its planted fault
=============================================  =================================================

The bench ran in Verilator, as the sign-off command runs it, and in the simulator at two seeds.
In ``both_resets`` the two resets are held at their minimum lengths together, with a start
offset drawn at random from 0 to 12 core cycles, so a start at the same instant is not forced.

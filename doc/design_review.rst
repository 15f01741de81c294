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

Results
-------

The runs named above gave these results on the frozen RTL (commit 518836d) and the layout of
record r05 in the table of runs.

=============================================  =================================================
test or run                                    result
=============================================  =================================================
bench ``workload``, ``opening``                pass
bench ``figures``                              pass: ``descent_cycles`` 7, ``sibling_stall_cycles``
                                               0, ``stream_gap_cycles`` 1
bench ``backpressure``, ``malformed``          pass
bench ``core_reset``, ``fabric_reset``,        pass
``both_resets``, ``crossing``
bench ``races``                                pass
Murphi walker and link models                  pass (1,052,450 and 242,586 states), and each
                                               fails on its broken rule
early sign-off run on the placed layout        pass
placed timing at SS                            +52.7 ps (run r02), +87.5 ps routed (r05)
whole sign-off run                             SIGNOFF PASS (r05)
floorplan check                                pass, and fails on a turned macro
skew and insertion script                      pass: 40.3 ps and 218 ps at SS, extracted (r05)
rule-check script                              rule (a) fails with 30 clock wire pieces on M2 to
                                               M4, rules (b) and (c) pass (r05)
=============================================  =================================================

The bench ran in Verilator, as the sign-off command runs it, and in the simulator at two seeds.
In ``both_resets`` the two resets are held at their minimum lengths together, with a start
offset drawn at random from 0 to 12 core cycles, so a start at the same instant is not forced.

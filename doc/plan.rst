let_builder specification
=========================

The locally essential tree builder sits on each accelerator chip of a tree-code N-body
machine. The chip holds one spatial domain and its local octree. Before every force step
the sequencer sends the builder the bounding boxes of remote domains (peers), up to LANES at
a time. The builder walks the octree depth first against those boxes and streams to each peer
exactly the nodes that the peer needs: an accepted node with its payload, or, for an opened
leaf, its bucket descriptor. Every needed node appears exactly once in its peer's stream, in
depth-first order, followed by one end flit.

The block also carries the chip's force-result bus from west to east through two register
stages, because the top level has no channel around the block.

The block is one level, ``let_builder``, closed flat on ASAP7 at 850 MHz, with about 48,000
placed instances and ten SRAM macros. Release 1.1 changes one register behaviour by a metal-only
ECO, and release 1.2 is a 1 GHz speed grade of release 1.1 (sections Release 1.1 and
Release 1.2). Release 1.5 adds a REVISION register by a functional ECO on the routed release
1.4 database (section Release 1.5). Release 2.0 is a derivative of release 1.5 with a store
of 2,048 nodes, laid out afresh (section Release 2.0). The level is flat, so the sign-off
command's timing is the flat timing of the block. Ports and registers are specified in the
interface manual (*let_builder interface*).

Units
-----

======================  =================  ==============================================================
unit                    instance           function
======================  =================  ==============================================================
node store              ``u_store``        1,024 nodes in four record and four payload macros
walker                  ``u_walker``       depth-first control, next-address mux, stack, squash and replay
opening lanes           ``u_lane[i]``      one per peer of the pass: clamp, square, sum, compare
pack                    ``u_pack``         result buffer, flit build, peer queues, credits, stream output
pass intake             ``u_intake``       two pass buffers of LANES peer boxes and tags
register bank           ``u_regs``         32-bit AHB-Lite slave on the fabric clock
result pipe             ``u_result``       512-bit force-result bus plus valid, two register stages
reset and crossings     ``u_core_reset``,  registered reset copies, synchronizers, status handshake
                        ``u_sync*``
======================  =================  ==============================================================

SRAMs, clock gates and synchronizers sit behind one wrapper module each (``let_sram_*``,
``let_clock_gate``, ``let_sync``), and from release 1.5 so do the tie cells of the REVISION
field (``let_revision``, in ``u_regs``). ``LANES`` is a parameter of the top level, accepted from 3
to 6. The chosen value and its derivation are given under `Sizing`_.

Memories
--------

============  ===================  =====  ====================  ==================================
use           macro                count  instance              address
============  ===================  =====  ====================  ==================================
test records  ``fakeram_256x128``  4      ``u_store`` record    node address [9:8] selects the bank
payloads      ``fakeram_256x128``  4      ``u_store`` payload   same address as the record
peer queues   ``fakeram7_64x256``  1      ``u_pack`` queue      lane times queue depth plus slot
stack         ``fakeram7_64x28``   1      ``u_walker`` stack    stack pointer
============  ===================  =====  ====================  ==================================

Every macro is single ported, with one access per cycle. Read data is valid in the cycle
after a read with ``ce_in`` high and is otherwise unknown, so every register that takes read
data loads only behind a read-valid bit. The project's models of the three macro types write
normally (the kit's 256x128 model ORs a write into the old word) and drive X when no read
was made. The macros' timing views are typical only. Timing through them carries a 10% derate,
and figures that rest on them are estimates.

Formats
-------

Bit positions are little endian. Reserved fields are written as zero and ignored on input.

Test record (128 bits, record macros)

==========  =====  =========================================================================
bits        width  field
==========  =====  =========================================================================
23:0        24     center of mass x, unsigned fixed point, the frame of the peer boxes
47:24       24     center of mass y
71:48       24     center of mass z
105:72      34     critical radius squared, in the units of a squared 16-bit distance
113:106     8      child mask, zero for a leaf
127:114     14     leaf: bucket pointer. Internal node: child base in 123:114, 127:124 ignored
==========  =====  =========================================================================

The children of an internal node lie at consecutive addresses from the child base, one for
each set bit of the child mask, so a node has popcount(mask) children. The payload (128 bits,
mass and quadrupole) is opaque to the builder and is copied into node flits.

Node-load beat (256 bits): bits 127:0 are the test record and bits 255:128 the payload.

Pass beat (160 bits)

==========  =====  ===============================
bits        width  field
==========  =====  ===============================
23:0        24     box minimum x
47:24       24     box minimum y
71:48       24     box minimum z
95:72       24     box maximum x
119:96      24     box maximum y
143:120     24     box maximum z
151:144     8      peer tag
152         1      last box of the pass
159:153     7      reserved
==========  =====  ===============================

Output flit (256 bits)

==========  =====  ==============================================================
bits        width  field
==========  =====  ==============================================================
1:0         2      kind: 1 node, 2 bucket, 3 end (0 is never sent)
9:2         8      peer tag
19:10       10     node address (zero in an end flit)
31:20       12     reserved
103:32      72     node: center of mass (x in 55:32, y in 79:56, z in 103:80)
45:32       14     bucket: bucket pointer
36:32       5      end: error flags of the pass
127:104     24     reserved
255:128     128    node: payload. Zero in bucket and end flits
==========  =====  ==============================================================

Every field that a kind does not use is zero.

Error flags (end flits and the register bank)

===  ================  ==========================================================================
bit  name              set when
===  ================  ==========================================================================
0    ``no_tree``       the pass starts with no tree loaded
1    ``child_order``   a node to be descended has a child base at or below its own address
2    ``child_range``   a node to be descended has a child at or beyond the loaded node count
3    ``stack_full``    a push finds all 65 stack places (64 in the macro and the top register) full
4    ``walk_bound``    the pass would make more descents than there are loaded nodes
===  ================  ==========================================================================

Stack entry (28 bits): next child address (9:0), children left in the group (12:10, 1 to 7) and
the open-peer mask (13+LANES-1:13). The other bits are zero.

Result entry (pack, registers): node address, center of mass, bucket pointer, an item kind
for each lane (none, node, bucket or end), the pass-buffer bit and the error flags.

Opening test
------------

For each axis the lane compares the node's center of mass ``c`` with the box's corners
``lo`` and ``hi``. The distance is ``lo - c`` when ``c < lo``, else ``c - hi`` when
``c > hi``, else zero. This order also defines the result for a box with ``lo > hi``. The
24-bit distance is rounded toward zero to its upper 16 bits, squared to 32 bits, and the three
squares are summed to 34 bits. The node is opened for the peer when the sum is less than the
critical radius squared. Both roundings make the distance smaller, so an error can only open
more nodes.

=======================  ============================================
result for a peer        item
=======================  ============================================
not opened (accepted)    node flit with center of mass and payload
opened, leaf             bucket flit
opened, internal         no item, the walk descends for that peer
=======================  ============================================

Pipeline
--------

=====  ========  ==================================================================
cycle  stage     work
=====  ========  ==================================================================
1      address   next-address mux, bank decode, address register at the macros
2      read      the macro samples the address at the end of the cycle
3      data      clock to output, bank mux, record register
4      clamp     clamp and subtract per axis, round to 16 bits
5      square    partial products and carry-save compression of each square
6      compress  three squares and the negated radius compressed to two rows
7      sign      sign of the final add, which is the open bit of the lane
8      decide    the walker takes the open bits and registers the next address
=====  ========  ==================================================================

From a node's address register to its first child's address register is seven cycles when
the result buffer has room. The requirements allow nine, so two stages are in hand. A stage
added during closure is entered here and changes the bench figure ``descent_cycles``.

Walk
----

The walker works on child groups. A group is the next child address, the number of children
left and the open-peer mask, the set of lanes for which the group's parent was opened. A pass
starts with the root group: address 0, one child, and the mask of the lanes that hold a box.

The walker issues the children of its current group back to back, one address a cycle, as
long as the result buffer has room (see `Pack`_). It never issues past the end of the
current group before the group's results have returned. Each result is handled at the decide
stage for every lane of the group's mask, in address order:

#. The first child whose result opens it as an internal node for any lane of the mask is the
   descent point. Its node and bucket items for the other lanes of the mask are committed.
#. Every younger result in flight is squashed: it commits nothing and is forgotten.
#. The siblings after the descent point, squashed ones included, are pushed as a group with
   the parent's mask, unless there are none.
#. The descent point's children become the current group, with the mask of the lanes for
   which it opened as an internal node, and their first address is registered in the same
   cycle.

A result with no descent commits its items. When the last child of the current group has
returned without a descent, the walker pops the stack into the current group. When the stack
is empty, the walk has ended and the walker commits an end entry for every lane of the pass
one cycle after the last result or the failure, as soon as a result entry is free. The end entry is not reserved by the issue rule, so it
waits for the sender to free an entry, which depends only on credits.
The stack's top entry is held in registers, so a pop costs no read in the loop. The macro is
read in the cycle after a pop to refill the top register, which loads in the cycle after
that, and the macro is written when a push finds the top register full. The 64 macro entries and the top register give 65 places. A pop is followed
by at least seven cycles before the next push or pop, so refills never meet a push.

Each committed result with at least one item takes one result entry. A result with no item
takes none.

Squashed siblings are tested again when their group is popped. Items are only committed for
results that are not squashed, and a lane leaves the mask of a subtree once it has an item
for that subtree's root, so each lane sees each needed node exactly once and in depth-first
order. This rule is checked by the walker model (see `Protocol models`_).

Descents are counted for each pass. Before every descent the walker checks the node:

* the child base must be above the node's address (``child_order``),
* the last child, child base plus popcount(mask) minus one, must be below the loaded node
  count (``child_range``),
* the push, if any, must find a free stack place (``stack_full``),
* the descent count, the descent out of the root included, must stay at or below the loaded
  node count (``walk_bound``).

A valid tree descends each node at most once for each pass, so the last check never fires on
one. It bounds a walk over overlapping child groups, which the first two checks allow and
which could otherwise run for minutes. A failed check ends the pass at once: the failing node commits no item, results in
flight are squashed, the stack is discarded, and the end entry carries the flag in every
lane's end flit. Every check that fails at that node sets its flag. Items committed before the error have been sent or will be. A pass that starts with no
tree loaded ends at once with ``no_tree``. Every pass therefore ends within 1,024 descents.

Pack
----

The result buffer holds 16 entries. The walker issues a child only when the occupied entries
plus the results in flight, the child itself included, number at most 16, so no result is ever
lost. A group of eight siblings with every lane's peer accepting each one streams without an
issue stall, because eight entries are enough while the sender drains the buffer.

The sender takes one item a cycle from the oldest entry, in lane order, and skips lanes with
no item. An entry is freed when its last item is taken. The peer tag is copied from the pass
buffer into the item when the sender takes it. The sender takes an item for lane L
only when L's queue has a free place after counting the flits stored in it and every item for
L that is already between the sender and the queue, whatever L's credit count. For a node
item the sender reads the payload macro then, since pack is the only reader of the payload
macros during a walk. Node, bucket and end items pass through one fixed-latency path of three
cycles, so kinds never overtake each other.

At the end of the path a flit goes straight to the output register when its lane holds a
credit, the lane's queue is empty (no flit stored and none being read), and no queued flit
takes the output register in that cycle. Otherwise it is written to the lane's queue. The
queue macro is split statically into LANES queues of equal power-of-two depth (16 for LANES
of 3 or 4, 8 for 5 or 6), and is written and read through its one port, one access a cycle.
A write from the path always takes the port. In a cycle without a write, a lane with a stored
flit and a credit is read, taking lanes in turn, and the flit reaches the output register two
cycles later. The lane counts as being read for those two cycles. A lane's flits leave in the order the sender took them. Once a lane's queue holds flits,
each of its flits costs a write and a read of the one port, so a lane that is served from its
queue while the sender still supplies it streams at about half a flit a cycle. This is
accepted, because the queues only fill while a peer is short of credits.

The output sends at most one flit a cycle. A flit is sent only on a credit of its lane. The
credit is taken when the bypass is chosen or the queue read is issued, so two flits can never
go out on one credit.
Credits are counted per lane, start at zero after a core reset, and are returned as
single-cycle pulses on ``stream_credit``, one bit a lane. The stated maximum is 16 a lane. A
credit that would take a count above 16, after the credit taken in the same cycle, sets
``credit_overflow`` in the register bank and is dropped. The credit input register and the counters take the reset port directly, so a pulse
in the first cycle after the reset ends is counted.

A pass buffer of the intake is freed, and its tags with it, when the sender takes the pass's
last end item. Each result entry names its pass buffer, so flits still in the buffer keep
their pass's tags while the walker starts the next pass.

Node store and the walk
-----------------------

A load writes beats at consecutive addresses from 0 until the beat flagged last, or until the
1,024th beat, which ends the load as if flagged. The loaded node count is the number of beats.
From the first beat of a load until its last the store holds no tree.

The store is either idle, loading or walking. A load in progress has priority: a pass that is
ready in the intake waits for ``load_last``. In the idle state a ready pass starts in a cycle in which no beat is taken, and
``load_ready`` falls at the next edge, so a beat and a root read never meet on a macro. A
beat taken in the same cycle wins, and the pass waits for the load. The start therefore
depends on ``load_valid`` in the same cycle, a path that the 530 ps input budget leaves about
0.6 ns for.
``load_ready`` stays low until no pass is in the walker, the sender has taken the last end
item of every pass, and the payload read of the last node item has been made. A pass that is
queued in the intake walks the tree that is loaded when it starts.

Clocks, resets and modes
------------------------

===========  ==============  =========================================================  ===================================
clock        port            func                                                       shift
===========  ==============  =========================================================  ===================================
``core``     ``core_clk``    1.176 ns (850 MHz), setup uncertainty 35 ps, hold 10 ps    10 ns
``fabric``   ``fabric_clk``  2.0 ns (500 MHz), asynchronous, setup 60 ps, hold 10 ps    10 ns, synchronous with core
===========  ==============  =========================================================  ===================================

Release 1.2 runs the core clock at 1.000 ns (1 GHz) and keeps every other figure of the table
(section Release 1.2). The hold uncertainty of the fabric clock is not stated by the
requirements and is taken as 10 ps, as for the core clock. Timing uses 5% OCV at SS (0.63 V, 100 C) with maximum RC and at
FF with minimum RC. Hold is checked at both.

In ``shift`` both clock ports carry the tester's 100 MHz clock, ``scan_en`` is held high, and
eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) of equal length within one flop run
through every flop but the unused spares. Fabric flops sit at the chains' tails, so the only shift path between the
two clock trees runs from core to fabric. No chain ends on a synchronizer's first stage. Clock
gates are the kit's ICG cells behind ``let_clock_gate``, with SE on ``scan_en``. Scan flops
have no asynchronous reset, so every reset is synchronous.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are active low and synchronous to their own clocks at the
ports. The logic that faces a port takes the port reset directly: the result pipe's valid
bits, the stream output register, the credit input register and counters, the ready outputs,
and the AHB address phase and ``ahb_hreadyout``. The rest of each domain takes registered
copies of the reset, two stages deep. Edges after a reset are counted from the first rising
edge that samples the reset port high (e1), and the first cycle after the reset is the cycle
that ends at e1. A domain is out of reset at e3: ``load_ready`` and ``pass_ready`` rise at e3,
so a beat is first taken at e4, and an AHB transfer held in its data phase completes at e4.
Until e3 the ready outputs are low and ``ahb_hreadyout`` holds a transfer in its data phase,
so no port accepts a transfer while the logic behind it is in reset. ``ahb_hreadyout`` is high
while the fabric reset is asserted.

================  =======================================================================================
event             effect
================  =======================================================================================
core reset        abandons the pass in progress without end flits, empties pack, the queues and both pass
                  buffers, clears the credit counters, the tree (no tree loaded) and the core counters,
                  and drops the result-bus beats in the pipe
fabric reset      clears the register bank, which then reads the core's values again once the
                  status handshake has run
both              each of the above
================  =======================================================================================

A beat offered at the first edge of a core reset can still be taken, since the ready outputs
are registers. It is dropped with the rest of the domain's state.

The network interface, the sequencer, the tree-build block and the result bus's neighbours are
reset with the core domain. The network interface returns its credits after the reset. The
core takes the bank's control bits only while the walker is idle (hold is sampled when a pass
would start), so a pass in progress completes with the values it started with. A core reset
clears the core's copy of the clear bit. From release 1.1 the clear also holds ERRORS at zero.
CONTROL and the clear's synchronizer keep their values through a core reset, so the core takes
the clear again at the first edge at which the domain is out of reset, and ERRORS stays at zero
while the clear is set.

Each domain sees the other's reset through a synchronized flag, which follows the reset's
start and end within four cycles of its own clock. The register bank answers accesses to
core-domain registers at once, also during a core reset, from its own copies, which are zero
while the bank sees the core reset flag. The core's held snapshot takes no reset, because it
is only read behind the acknowledge, so a core reset never changes it while the fabric copies
it.

Minimum reset lengths are set by the registered copies and by the other domain's
synchronizer, which must see the reset before it ends:

=================  ==================  ===============================================================
reset              minimum             derivation
=================  ==================  ===============================================================
``core_rst_n``     16 core cycles      three core cycles of copies, and three fabric cycles (6.0 ns,
                   (18.8 ns)           5.1 core cycles) for the fabric to see it, with margin
``fabric_rst_n``   8 fabric cycles     three fabric cycles of copies, and three core cycles (3.5 ns,
                   (16.0 ns)           1.8 fabric cycles) for the core to see it, with margin
=================  ==================  ===============================================================

Crossings
~~~~~~~~~

==================================  ==============  ==================================================
signal                              direction       scheme
==================================  ==============  ==================================================
control bits (hold, clear)          fabric to core  two-flop synchronizer per bit, used between passes
status request                      fabric to core  two-flop synchronizer
status acknowledge                  core to fabric  two-flop synchronizer
status snapshot (counters, flags)   core to fabric  held data, qualified by the acknowledge
core reset flag                     core to fabric  two-flop synchronizer
fabric reset flag                   fabric to core  two-flop synchronizer
==================================  ==============  ==================================================

The status handshake is four phase. The fabric raises the request, the core captures every
counter and flag into a held snapshot and raises the acknowledge, the fabric copies the
snapshot and drops the request, and the core drops the acknowledge. It runs continuously. One
loop takes at most four core and four fabric cycles on each side (about 25 ns), and the copy
lags the capture by up to four fabric cycles, so a register read returns values at most 40
core cycles (47 ns) old. Both sides return the handshake
to idle while either domain is in reset.

Clock tree
----------

``core_clk`` and ``fabric_clk`` enter at the middle of the north edge. The core tree's root
buffer stands near the pin, its trunks run on M5 to M7 to the centres of the north macro row,
the middle band and the south strip, and the leaf level is built from there. The insertion
limit of 350 ps at SS is shared out as about 100 ps of trunk, 120 ps for a clock gate and its
branch, and 100 ps of leaf buffering, with the rest in hand. Clock gates are chosen by their
load and Vt (``ICGx2`` or stronger on the 128-flop result-pipe groups), because ``ICGx1`` at
15 fF alone takes about 118 ps. The macro clock pins hang on the register tree rather than a
tree of their own, so their 50 ps hold is met with few buffers. Skew at every core-clock sink,
registers and macro pins, must stay within 80 ps. A leaf net drives register and macro clock
pins and nothing else. Every other clock net, from the pin through buffers, inverters and clock
gates, is above the leaf level, including a net that drives a clock gate or a buffer beside
some sinks. Those nets route on M5 to M7 only, with wire on at least one of those layers. Both
clock pins are on M5 at the north edge. The fabric tree is small and only its own insertion
matters for the AHB budgets.

Every cell pin of ASAP7 is on M1, so a net on M5 to M7 reaches its pins through via stacks.
Where the M3 and M5 tracks do not line up over a pin, the stack needs short jogs on M2 to M4.
The M1 to M4 wire of a net above the leaf level is therefore allowed as pin access, in groups
of shapes joined on one layer or through a via. A group is a pin-access stub when it reaches
exactly one pin of the net, holds at most 0.5 um of wire in all, and each of its wires lies
over the footprint of that pin's cell. The 0.5 um is a little under the width of the narrowest
tree cell (``BUFx4``, 0.54 um) and about fourteen M2 pitches, room for the jogs between the
M2, M3 and M5 tracks with their end extensions, while a group that reaches two pins is a route
between cells and breaks the rule at any length. Every other wire of those nets on M1 to M4,
and any wire on M8 or M9, breaks the rule. Vias are not judged.

Sizing
------

LANES is set from the first synthesis as the value from 3 to 6 whose placed instance count
comes nearest the planned 48,000. Each lane adds about 2,300 cells at synthesis and about 3,300
placed instances with its buffers. The first placements (*Runs*, records r01 and r02) gave:

==============================  ==============  ==============
figure                          LANES 4         LANES 6
==============================  ==============  ==============
cells at synthesis              25,450          31,377
registers                       7,412           8,680
placed instances, no taps       28,213          34,844
worst setup slack at SS         +43.7 ps        +52.7 ps
==============================  ==============  ==============

No value in the range reaches 48,000 before the clock tree and hold repair, so LANES is 6, the
nearest. The remaining difference is not filled, because every cell must serve the function.

The result buffer of 16 entries covers a group of eight siblings and the results in flight.
The stack of 65 places covers a 24-level octree with room for malformed trees up to the
``stack_full`` check. A stack entry takes 13 + LANES = 19 bits of the macro's 28. With LANES of
6 each lane's queue holds 8 flits (48 of the macro's 64 words are used). A lane's credits can
then exceed its queue depth, which the sender's take rule allows for.

Release 1.4 outline
~~~~~~~~~~~~~~~~~~~

Release 1.4 (section `Release 1.4`_) keeps the cells and macros of release 1.3 and takes the die
down to at most 80% of the released 41,510 um2. The die stays 2 wide by 3 tall with a 1 um
margin to the core, and the core height keeps its steps of 2.16 um:

=====================================  ==============================
figure                                 value
=====================================  ==============================
die limit                              33,208 um2
die                                    148.788 by 223.182 um, 33,207 um2
core                                   146.772 by 219.240 um, 32,178 um2
standard cells, flops as scan twins    5,582 um2
taps                                   143 um2
macros                                 12,880 um2
utilization at the floorplan           57.8%
utilization of the area beside macros  29.7%
=====================================  ==============================

The core width is the die width less the margins, on the site grid. The core height is the
tallest that fits the die with the payload row on track at the south edge and the record row
ending on a row boundary at the north edge. Cells fill under a third of the area beside the
macros, so the outline is set by where the cells and wires of each region must sit, which
section `Release 1.4 floorplan`_ budgets.

RTL freeze
----------

The RTL is frozen at the RTL of commit 518836d (``LANES`` = 6). Later changes to ``rtl/`` need
a reason from a report, a review or a failing test, and are entered in the table of runs. The
testbench reaches 100% of the RTL's lines and 99.4% of its branches, and coverage runs in CI
from the freeze on.

The outline follows from 46% utilization at the floorplan:

=====================================  ==============================
figure                                 value
=====================================  ==============================
standard cells, flops as scan twins    5,584 um2
taps                                   177 um2
macros                                 12,880 um2
sum over 0.46                          40,524 um2
core (2:3, on the row and track grid)  163.836 by 247.320 um, 40,520 um2
die                                    166.352 by 249.528 um, 41,510 um2
utilization at the floorplan           46.0%
=====================================  ==============================

The core height moves in steps of 2.16 um, so that the macros' M4 pins stay on track, and the
floorplan script narrows the core inside the first die that keeps the share at or below 46%.

Floorplan
---------

The outline is a rectangle, 2 wide by 3 tall. The core is sized so that standard cells, taps
and macros fill 46% of it at the floorplan, after synthesis with scan flops and before the
clock tree and repair. The macros take 12,880 um2 (eight 16.72 by 84.0 um, one 33.25 by 46.8
and one 14.63 by 6.0). The plan's estimate of 6,000 um2 of cells gave a core of about 165 by
248 um. At LANES 6 the first synthesis gave 5,584 um2 of cells (flops counted as their scan
twins) and 177 um2 of taps, and the floorplan script derived a core of 163.8 by 247.3 um
(40,520 um2) in a die of 166.4 by 249.5 um (run r02). The outline is frozen with the RTL.

The record macros stand in a row along the north edge as two facing pairs (``MY`` and
``R0``), so that each pair's pins face a shared channel of about 15 um with the bank mux and
record register. The payload macros stand in a row along the south edge as two facing pairs
turned so that their read data is on top (``R180`` and ``MX``). The queue macro sits between
them, raised off the south edge by a strip of rows at least 14 um tall that holds the stream
output registers next to the stream pins, with pack above the macro. The lanes and walker
fill the middle band, with the stack macro beside the walker.

The result bus enters and leaves at the same heights in a band at mid-height. Stage 1 is
placed in a region within a quarter of the width from the west edge and stage 2 within a
quarter from the east edge, so each port segment is short and the middle segment has a whole
cycle. The bus takes horizontal tracks on M4 and M6. Record data to the lanes and results to
pack cross the band vertically on M3, M5 and M7.

Every flop and every cell with four or more inputs has a placement padding of one site on
each side. One M7 track in five, evenly spread, is blocked for the chip's own nets.

Release 1.4 floorplan
~~~~~~~~~~~~~~~~~~~~~

The macros keep their rows, pairs and orientations. Both macro rows are 84 um tall, so the
28 um that the core loses in height all come out of the middle band, which is 48.84 um tall
(y 86.16 to 135.00 um) against 79.1 um in release 1.3. Each pair channel stays 14.98 um wide.
The gap between the payload pairs is 49.9 um wide. A queue centred in it would leave 8.3 um
on its pin side, where its 256 read-data escapes would take 87% of the channel's tracks after
the reserve (*let_builder design review*, finding A-4). The queue is therefore placed halo to
halo against the east pair, which leaves a pin channel of 14.49 um on its west side. The stream
strip (14.04 um of rows) stays under the queue, from 10 um west of the macro to the east pair's
halo, with the stream pins below it. The stack stays in the top of the band under the gap
between the record pairs.

Placed cell area by region, with the growth of about 10% from placement to the routed netlist
that release 1.3 showed, is held below the placer's density of 62% in every region
(finding A-1). The figures are padded areas, each flop and each cell of four or more inputs
with its two sites:

========================  ========  ======================================  ========  ========
region                    rows um2  units                                   budget    density
========================  ========  ======================================  ========  ========
middle band               5,227     lanes (half), walker, part of pack      2,700     52%
north gap                 4,073     lanes (half), intake, store muxes       2,300     56%
north pair channels       2,184     bank muxes, status, regs                350       16%
south pair channels       2,177     payload write data                      100       5%
pocket above the queue    1,009     pack result entries                     600       59%
queue pin channel         603       pack queue read and write data          270       45%
stream strip              622       stream output registers                 120       19%
stage 1 region            893       result registers and their gates        230       26%
stage 2 region            893       registers, inverters, port buffers      265       30%
========================  ========  ======================================  ========  ========

Six lanes take about 1,700 um2 placed and do not fit the narrower band beside the walker and
pack, so about half of their cells leave it for the north gap, next to the record macros that
feed them. The intake, fed from the north pins, sits in the north gap too. Pack's 16 result
entries (about 690 um2) fill the pocket above the queue and spill into the queue channel and
the south half of the band. The stage regions keep an eighth of the core width (18.35 um) and
the band's height. SDFHx1 has only QN, so an inverter and, at stage 2, the port buffer stand
between each register and its pin. At this level those cells of stage 2 belong to its region
too, because outside the fence they sat at its inner edge and each bit crossed the region three
times on the band's horizontal tracks (run c1). The partial blockage over each region is 35% at
this level, or 313 um2, which the stage 2 region's 1,545 cells (about 265 um2 padded) fill, so the
result registers stay spread over the region.

The routing budget takes out the supply straps (M5 and M6 at 5.4 um, M8 at 10.8 um, M9 at
21.6 um), the reserved M7 tracks and the 25% global-routing reserve:

========================================  ===================================  ==========  ======
path                                      layers and width                     tracks      share
========================================  ===================================  ==========  ======
result bus, 513 nets through each cut     M4 and M6 across the 48.84 um band   1,260       41%
record data and results across the band   M3, M5 and M7 across 146.8 um        6,584       15%
queue data, 512 pins                      M3 and M5 in the 14.49 um channel,   514 + 487   51%
                                          M5 over the macro
record and payload pins                   M3 and M5 in each 14.98 um channel   532         as 1.3
========================================  ===================================  ==========  ======

The macros block M1 to M4 only, so a pin channel's nets also rise over the macros on M5 and M7,
as in release 1.3. The bus takes 41% of the band's horizontal tracks, against about 27% in
release 1.3, and the lanes' own nets share the same tracks, so the band near each stage region
is where the global router is expected to come closest to its reserve.

Every signal pin keeps the edge, layer and order along the edge that the routed release 1.0
layout gives it (finding A-3). The result bus moves down by one shift that is a multiple of the
M4 and M6 track pitches (0.192 um), 14.016 um from 1.0's mid-height, and keeps its alternation
of M4 (24.7 um of band) and M6 (32.8 um) with 1.0's spacing (finding A-2). The north pins move
west by whole M5 tracks (8.784 um, the centre shift), and where a pin would leave the edge the
spacing closes up to two tracks, order kept. The stream pins move by whole M5 tracks to sit
under the queue. The floorplan check compares every pin's edge, layer and order against the
routed 1.0 layout before placement.

The clock tree keeps release 1.3's plan: root near the north clock pins, trunks on M5 to M7, each
gate beside its load. A gate's single buffer is moved 2 um clear of the gate's far side rather
than its origin, since the tree builder sizes some gates up to ``ICGx8DC`` (2.6 um wide), and the
ECO stage moves a clock cell that abuts its driver 2 um clear, so that no two pins of a net
above the leaf level are joined below M5 (runs c2 and c3). The shorter spans should bring insertion at SS to about 230 ps or less
and skew under 60 ps. The supply grid keeps its layers, widths and pitches, so the drop over
the shorter straps should stay near 1.3's 0.54%. Spare groups sit at the points of a 16 by 24
grid (section `Spare cells`_), which leaves about 140 groups clear of the macros and regions,
about 1.4% of the placed instances (finding A-5).

Spare cells
-----------

The block carries spare cells for metal-only changes. They are placed after the first
placement at the points of an even grid of 13 by 18 over the core, leaving out points whose
group would come within 2 um of a macro or enter a fenced region. That leaves 107 groups, with
482 spare cells and 107 tie cells, about 1.2% of the design's 40,800 placed instances. Release
1.4 uses a grid of 16 by 24 on its smaller core. Each point holds one group:

========================  ==============================================================
cell                      in each group
========================  ==============================================================
``INVx2``                 one
``BUFx2``                 one
``NAND2x1``               one
``NOR2x1``                one
``SDFHx1`` (scan flop)    one in every fourth group, from the first
``ICGx1`` (clock gate)    one in every fourth group, from the third
``TIELOx1``               one, driving every input of the group
========================  ==============================================================

All are RVT. A group's cells are named ``spare_NNN_KIND`` (for example ``spare_017_nand2x1``),
its tie cell ``spare_NNN_tie`` and the tie net ``spare_NNN_low``, so that an ECO script finds
them by name. Spare outputs are left open. The spares are under ``dont_touch`` through repair
and the ECO stage, and an ECO releases only the spares that it uses. The spare flops are padded
like every flop, and their clock pins, tied low, are the only unclocked register pins that the
flow accepts. Unused spare flops stand outside the scan chains and are counted apart by the
scan check. An ECO that uses a spare flop stitches it into a chain, a different chain for each
flop and ahead of the fabric flops at the tail, and a spare clock gate that it uses takes
``scan_en`` on its ``SE`` pin and its clock from the level of the existing gates. The spares
serve no function until an ECO connects them, so they are counted apart from the design's
instances.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh, with the supply pins
on M9. Each macro is joined by M5 straps over its M4 supply pins. M7 carries only the vias
between M6 and M8, so the M8 straps lie over the M6 straps. The via stacks through M7 are
placed between the reserved M7 tracks, never on them. Signals route on M2 to M7. Static drop
must stay within 3% of the supply at the sign-off power corner (typical, 0.7 V, so 21 mV) on
each rail, with 3 mW for each 256x128 and 64x256 macro
and 0.5 mW for the stack, at the workload's power.

Clock gating
~~~~~~~~~~~~

From release 1.3 (level ``let_builder_lp``) the block's clocks are gated wherever a macro or a
register group holds still. In release 1.1 the workload at TT takes 64.9 mW, of which 27.5 mW
is the specification's fixed macro allowance and 24.2 mW the macros' Liberty power. Almost all
of the latter is the energy of the macro clock pin at every edge (2.29 mW a macro at 850 MHz),
whether or not ``ce_in`` is high, so only a gated macro clock recovers it. The release 1.3 goal
is at most 45 mW on the same workload at TT, allowance included.

Each gate is a kit ICG cell behind ``let_clock_gate``, instantiated in the RTL, with its test
enable on ``scan_en`` so that every gate passes the clock in shift. The wrapper takes the load
of its gated net (``LOAD_FF``) and picks ``ICGx2`` up to 30 fF and ``ICGx4`` above, where the
tree builder buffers past the gate. A macro clock pin presents 25 fF and a flop clock pin
0.45 fF. A gate's enable is the OR of every condition under which its registers can change:
the load condition, the registers' own reset (the port reset included), and the clears
listed in the table. The conditions stay in the registers' next-state logic as in release 1.1,
so the gate only adds to them, and an enable that is stuck high changes nothing. A macro gate
takes the signal that drives the macro's ``ce_in``, which stays on the pin.

Duty below is the share of the workload's 3,784 core cycles (2,225 fabric cycles) after both
resets in which the enable is high, from the RTL run of release 1.1 (``make lp-duty``). Power
now is the sign-off power analysis of the routed release 1.1 on the workload at TT, summed
over the group's instances (Liberty only, without the allowance). Expected power is an
estimate made before the change: the clock energy scaled by the duty, plus 0.14 uW a gated
flop (the measured rate of the intake's gated beat flops) and each macro's 0.13 mW leakage.

Macros, one gate in front of each clock pin, placed beside the pin:

=====================  ===================================  ======  =========  ========
macro                  gate enable (drives ``ce_in``)       duty    now, mW    expected
=====================  ===================================  ======  =========  ========
record bank 0          ``record_enable[0]``, registered     38.8%   2.43       1.02
payload bank 0         ``payload_enable[0]``, registered    38.9%   2.43       1.02
record banks 1 to 3    ``record_enable[b]``, registered     0       2.42 each  0.13 each
payload banks 1 to 3   ``payload_enable[b]``, registered    0       2.42 each  0.13 each
peer queue             ``write | read`` of pack             2.8%    2.42       0.19
stack                  ``memory_enable``, registered        1.8%    2.42       0.17
=====================  ===================================  ======  =========  ========

Bank 0 holds the first 256 nodes, and every tree of the workload has fewer, so banks 1 to 3
stay idle there. A tree of more than 256 nodes enables the other banks exactly as often as
their addresses are read or written, so the gating itself does not rest on the workload's
trees. The record, payload and stack enables are registered, so each gate's enable has a
whole cycle. The queue's enable is combinational from pack's arbitration and is timed to the
gate's enable pin, which is stricter than the macro pin by the gate's own delay.

Register groups that load under an enable in release 1.1:

=========================  =====  ==========================================  ======  =======  ========
group                      flops  gate enable                                 duty    now, mW  expected
=========================  =====  ==========================================  ======  =======  ========
store load: write data,    278    ``load_accept``, reset                      17.3%   0.31     0.09
write index, count, state
store record register      128    ``record_read_valid``                       21.6%   0.15     0.05
pack result entry e        109    ``commit`` and tail = e                     1.0%    0.10     0.02
(16 gates)                        
pack stream output         259    ``queue_valid | bypass``                    49.2%   0.29     0.16
stack top, depth, valid    27     push, pop, refill, ``failure``, reset       4.1%    0.03     0.01
status snapshot            148    ``request`` and not ``acknowledge``         7.3%    0.15     0.03
PASSES and ERRORS          38     ``pass_end_q``, ``pass_end``, overflow,     2.1%    0.04     0.01
                                  ``clear``, reset
NODES_TESTED               32     ``tested_q``, ``clear``, reset              21.6%   0.03     0.01
FLITS_SENT                 32     ``flit_sent``, ``clear``, reset             49.3%   0.03     0.02
ISSUE_STALLS               32     ``stalled_q``, ``clear``, reset             0       0.03     0.01
bank copies (fabric)       148    ``request & acknowledge``,                  12.5%   0.09     0.03
                                  ``core_in_reset``, reset
=========================  =====  ==========================================  ======  =======  ========

The stack's gate opens on ``failure`` too, because a failed pass clears the stack while
neither push, pop nor refill is high, and the next pass must start with it empty. The counters'
and ERRORS' gates open on ``clear``, because software can clear an idle block. The bank's
copies open while the core is in reset, so that they read zero then.

Free-running groups load at every edge in release 1.1. Gated, they hold while their valid bit
is low, so they differ from release 1.1 in those cycles, and nothing reads them then:

=================  =====  =====================  ======  =======  ========
group              flops  gate enable            duty    now, mW  expected
=================  =====  =====================  ======  =======  ========
lane distance      6x48   walker ``valid[3]``    21.4%   0.36     0.12
lane squares       6x159  walker ``valid[4]``    21.3%   1.03     0.35
lane sums          6x68   walker ``valid[5]``    21.1%   0.45     0.15
=================  =====  =====================  ======  =======  ========

A lane's distance register is pipeline stage 4, beside the walker's ``center[4]``, its
squares are stage 5 and its sums stage 6. Each stage is read only by the next, and the open
bit (stage 7, left ungated) is read only behind ``valid[7]``: in the descent, item and
failure decode and in the result entry's kinds, which pack takes only with ``commit``. A stage
loads at every edge at which the stage before it holds a valid node, so wherever a valid bit
is high the stage holds what release 1.1 holds. There is one gate for each stage of each lane,
18 in all, placed with the lane.

Left ungated: the walker's node pipeline (about 530 flops, 0.55 mW, seven stages read by the
stack, the result entries and the failure decode), pack's path registers and flit (about 450
flops, 0.50 mW, valid half the time), the address registers of the store and the stack, pack's
pointers and credits, and the groups of under 25 flops. Together they would save an estimated
0.7 mW, and each stage gated would be one more difference from release 1.1 in the equivalence
proof. The result pipe and the intake's beat registers have been gated since release 1.0.

The sum of the expected figures is about 12 mW of Liberty power, which with the allowance
gives about 40 mW against the goal of 45. The clock network (2.7 mW now) shrinks with the
gated leaves, and the 54 new gates add about 0.3 mW.
The routed level gave 11.75 mW of Liberty power and 39.25 mW with the allowance (run lp3,
*lp3: release 1.3 with the clocks gated*, where the figures of each group stand beside release
1.1's).

Release 1.1
-----------

Release 1.1 changes one register behaviour: CONTROL.clear holds ERRORS at zero as well as the
four counters, taken by the core only between passes, so that software can clear the sticky
error flags without a core reset. The ports, the register map, the status handshake and every
other behaviour stay as in release 1.0. The cases where the clear meets an error are given in
the interface manual (*let_builder interface*, sections Clearing and Where requests meet).

In the RTL the change is one term in the status unit: the six ERRORS flops are reset by the
core's clear bit as the counters are. The snapshot and the crossing are unchanged, so the
status handshake model needs no change. The change is made on the released layout as a
metal-only ECO (level ``let_builder_eco1``). The 1.0 RTL and scripts stay as they are, and make
rebuilds the 1.0 database from them. The RTL and testbench changes are a patch that make
applies to a copy.

Each ERRORS flop's next state becomes the 1.0 next state AND NOT clear, built from two spare
cells near the flop: a ``NAND2x1`` of the 1.0 next state and the inverted clear, and an
``INVx2`` that drives the flop's D pin. The clear flop's ``QN`` output is a weak driver and the
ERRORS flops lie up to 75 um away, so the inverted clear reaches the NAND gates through two
spare ``BUFx2`` cells beside the clear flop, one for the flops to its north and one for the
flop to its south. Fourteen spare cells are used, each gate from the nearest group that has
it free. No cell is added, moved, removed or resized, the spare flops and clock gates stay
unused, and the clock tree and the M8 and M9 grid are not touched. The changed nets are
routed again on M2 to M4 alone, so the change needs new masks for M1 to M4 and V1 to V3 only,
M1 only for the enclosures of the V1 vias that reach the cell pins.
The six ERRORS flops are clocked by leaf nets of the core tree with no clock gate above them,
so their new next state is taken at every edge.
The sign-off configuration of the ECO holds the start database's placement, base layers, pins,
outline, ports and clock tree frozen, and every layer from V4 up, the power grid included.

Release 1.2
-----------

Release 1.2 is a faster bin of release 1.1 (level ``let_builder_1ghz``): the same function,
CONTROL.clear holding ERRORS at zero included, closed with the core clock at 1,000 ps (1 GHz)
at SS, 0.63 V, 100 C instead of 1,176 ps. Every other figure of section Clocks, resets and
modes stands: the uncertainties, the 5% OCV, hold at FF, the fabric clock at 2,000 ps, the
shift clock at 10 ns on eight balanced chains. The port budgets stay in picoseconds as the
interface manual gives them, since they are the chip's wire and logic delays and do not
shrink with the block's clock, so each port path has 176 ps less of the period. The crossing
bound of section Crossings is one core period, 1,000 ps.

The chip takes the faster block in the place of release 1.0: the outline (166.352 by
249.528 um) and every pin stay where release 1.0 put them. The block is synthesized and laid
out anew from release 1.1's RTL, with the same macros, regions, grid, spare cells, scan chains
and clock tree rules, and its own database. The RTL is release 1.1's: timing closed without an
RTL change (*let_builder layout*, section Release 1.2), so no pipeline stage was added, the
walk's in-flight depth stays six and the bench figures keep their release 1.1 values.

At exactly 1,000 ps the fabric clock is commensurate with the core clock: in the bench each
fabric edge falls 129 ps before a core edge in every cycle, so a run would see one
interleaving of the two domains only. At 1,176 ps the fabric edges walked across the core
cycle. The bench runs that cross clocks (the three reset runs, ``crossing``, ``races``,
``handshake`` and ``clear_errors``) therefore run the core at 0.998 ns, 0.2% off the period,
which the bench's 1 ps time step applies exactly. Each fabric edge then falls 4 ps later in
the core cycle than the one before, and every run sweeps the whole core cycle at least five
times (*let_builder design review*, finding G-4). The other runs use 1,000 ps.

Release 1.3
-----------

Release 1.3 (level ``let_builder_lp``) is the power-recovery release of the 850 MHz product:
release 1.1's function, CONTROL.clear holding ERRORS at zero included, with the core clock at
1,176 ps and every limit of release 1.0, and the clocks of the macros and of the register
groups that hold still gated as section `Clock gating`_ plans. Its goal is a workload power
of at most 45 mW at TT, the macro allowance included. The chip takes the block in the place
of release 1.1, so the outline (166.352 by 249.528 um) and every pin stay where release 1.0
put them. ``LANES`` stays 6, with all ten macros and every unit.

Every port behaves as in release 1.1, cycle for cycle, and so does every register that loads
under an enable in release 1.1. The free-running registers of the lanes may hold while their
valid bit is low. The bench is release 1.1's, with its twelve runs, and the workload's cycle
count and throughput figures must equal release 1.1's, since a changed count would mean that a
gate changed behaviour. A bound checker of the gates runs beside it over every bench run
(``make check-gates``): each gated clock must pulse in exactly the cycles that an independent
source gives (for a macro, the access that the unit issued one cycle earlier), and read data
from a gated macro must be taken only behind its read-valid bit.

The 1.3 sources are release 1.1's (the 1.0 RTL and bench with the patches of ``eco/``) and
the patch series ``lp/rtl``, applied in that order to a copy in ``build/lp/src``. They live in
a folder of their own because ``rtl/`` is the frozen 1.0 RTL, ``eco/eco1.mk`` applies every
patch in ``eco/`` to build release 1.1, and ``ghz/`` builds release 1.2. The layout runs the
stages of release 1.0 with the released die, core width and pins, as release 1.2 does, and its
own database in ``build/lp/flow``.

Release 1.4
-----------

Release 1.4 (level ``let_builder_compact``) is the area-recovery release: release 1.3's RTL,
bench and limits, laid out anew in a die of at most 33,208 um2 (80% of the released outline)
so that the chip's floorplan gains the difference. Every limit of release 1.3 holds, with the
workload power goal of 45 mW at TT. The outline and floorplan are in sections
`Release 1.4 outline`_ and `Release 1.4 floorplan`_. The pins keep their edges, layers and
order, while their positions and the outline change, so the chip redoes the block's slot and
the nets to its pins and keeps the function, registers, budgets and scan order.

The sources are release 1.3's (``lp-sources``), and the level reads them from the same copy.
Its folder ``compact`` holds only what differs in the layout: its floorplan and placement
settings (die and core width, the queue against the east pair, the pin map, the stage 2 port
cells in their region at a blockage of 35%, the spare grid), the settings of the later stages
(the clock-gate clearance and the ECO stage's separation of abutting clock cells), its design
JSON (release 1.3's sources and bench) and its make file. The settings switch on code in the shared floorplan
and placement scripts that the released levels never set, and the release 1.0 ``final.def``
built after that change was compared with the one built before it.

Release 1.5
-----------

Release 1.5 (level ``let_builder_eco2``) is the first change after release that adds cells: a
functional ECO on the routed release 1.4 database. It adds one read-only register, ``REVISION``
at offset 0x020 (word 8, unlisted until now), so that software can tell every block from
release 1.5 on from the blocks already made. Bits 15:8 hold the major and bits 7:0 the minor
release number, 0x0105 in release 1.5, and bits 31:16 read zero. Every earlier release reads
zero at 0x020 through the read mux's default arm, so zero means release 1.4 or earlier. Each of
the 16 bits is set by metal: a later change of the metal layers alone, with every base layer
as released, can give the field any value. Nothing else in the register map, at the ports, in
the core or in the scan chains changes, and every limit of release 1.4 holds. What software
does with the value, and where a read of it meets a reset or a write, is in the interface
manual (*let_builder interface*, sections Registers, Clearing and Where requests meet).

The sources are release 1.4's (release 1.3's, ``lp-sources``) copied to ``build/eco2/src``
with the release 1.5 patches of ``eco/`` applied: one to the RTL and one to the bench. In the
RTL the register bank instantiates ``let_revision``, and its read mux gains the arm
``REVISION``. The field's cells sit behind that wrapper, as the SRAMs and clock gates do, so
that synthesis keeps one tie cell for each bit instead of folding the constant into the read
mux: ``TIEHIx1`` where the bit is one and ``TIELOx1`` where it is zero. The wrapper's value is
a parameter of the RTL. The bench takes its expected value from this section's figure, 0x0105,
never from the RTL. The sign-off command allows a bench of twelve runs, so the REVISION cases
are sections appended to five of the twelve runs (``core_reset``, ``fabric_reset``,
``both_resets``, ``handshake`` and ``clear_errors``), each after every check that the run had.

The ECO
~~~~~~~

The register bank's read data is combinational from the registered word address of the data
phase (``phase_word``, ten ``SDFH`` flops with only ``QN``) and the register contents. Every
1.4 read of word 8 returns zero, so the 1.5 read data is the 1.4 read data with one AND-OR leg
added on each of bits 15:0::

    word8      = phase_word == 8 = NOT qn[3] AND qn[9:4] all one AND qn[2:0] all one
    hrdata[i]  = hrdata_1.4[i] OR (word8 AND revision[i])        i = 0 to 15

where ``qn`` are the flops' inverted outputs. The ECO stage (``flow/eco2.tcl``) finds the read
path by query: each ``ahb_hrdata`` bit's port buffer and the net that drives it, and the ten
``u_regs.phase_word`` flops. It adds these cells, all RVT:

==========================  =====  ==============================================================
cell                        count  function
==========================  =====  ==============================================================
``TIEHIx1``, ``TIELOx1``    16     the field, one a bit: three ``TIEHIx1`` (bits 0, 2 and 8) and
                                   thirteen ``TIELOx1`` for 0x0105
``AO21x1``                  16     one a bit between the 1.4 read mux and the port buffer
``AND5x1``, ``AND4x1``      2      ``qn[0..2]`` and ``qn[4..5]``, and ``qn[6..9]``
``AND3x1``                  1      ``word8`` from the two ANDs and ``phase_word[3]``, 16 loads
==========================  =====  ==============================================================

That is 35 added cells. The true ``phase_word[3]`` comes from a spare ``INVx2`` on ``qn[3]``,
the nearest free one to the flop, so one spare takes part. The sign-off goal ``cells_added`` is
at most 35. No start cell is moved, removed or resized: the new cells go into free sites, and
only filler and decap cells give way, removed where a new cell lands and replaced by filler in
the sites left over. Every start cell is fixed while the new cells are legalized. The new cells
stand beside the port buffers of bits 15:0 and the ``phase_word`` flops, in the regions that
section `Release 1.5 region budget`_ names, and each tie cell beside its bit's ``AO21x1``. The
changed nets are routed again incrementally on M2 to M7; the clock nets' layers and the M8 and
M9 grid are kept.

The read path from ``phase_word`` to ``ahb_hrdata`` has 2,000 - 800 - 60 = 1,140 ps at SS,
about 1,086 ps after OCV, for the address flop, the decode and the added leg. No flop, crossing,
clock gate or scan cell is added, so the status handshake, the scan chains (8 of 1,085) and the
clock tree stay as they are.

Metal-only edit of the value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bit's value is the tie cell that its ``AO21x1`` input ``A2`` connects to. To change bit i,
the edit disconnects ``A2`` from its tie net and connects it to the nearest tie cell of the
other kind: one of the field's own (both kinds stand among them) or, for a zero, a spare
group's ``TIELOx1``. Tie cells stay placed when they lose their loads, so both kinds remain for
every later edit. Only the wires of the changed nets are routed again, on M2 to M4, as release
1.1's edit was, so an edit needs new masks for M1 to M4 and V1 to V3 only, M1 only for the
enclosures of the V1 vias at the pins. The base layers, the clock tree and every layer from V4
up stay as released, and the frozen check of an edit lists V4 to M9 as the layers that must
stay. The edit is shown once on a copy of the 1.5 database (``make eco2-metal``), setting
0x0106: bit 0 goes from one to zero and bit 1 from zero to one.

Software
~~~~~~~~

Software reads ``REVISION`` once. Zero means release 1.0 to 1.4, which software can't tell
apart through the bank, so the clearing sequence keeps its bounded wait for ERRORS (design
review row R11-1 stays open for these blocks). 0x0105 or more means that CONTROL.clear holds
ERRORS at zero, so step 2 of the clearing sequence needs no bound: a non-zero ERRORS read 60 ns
or more after the write is a fault.

Release 1.5 region budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's budget by region (section `Release 1.4 floorplan`_) missed where the bank muxes,
status and register bank are placed: the north pair channels reached 27% against 16%. The
release 1.4 layout (run c3) is the start of every later ECO, so its placement is the budget
that new cells are placed against. Padded areas as ``scripts/area_budget.py`` counts them
(``make compact-budget``), at placement and on the routed database:

========================  ========  ===========  ========  ===========  ========
region                    rows um2  placed um2   density   routed um2   density
========================  ========  ===========  ========  ===========  ========
middle band               5,227     2,339        44.8%     2,432        46.5%
north gap                 4,073     2,010        49.4%     2,159        53.0%
north pair channels       2,184     562          25.7%     596          27.3%
south pair channels       2,177     76           3.5%      78           3.6%
pocket above the queue    1,009     560          55.5%     583          57.8%
queue pin channel         603       227          37.6%     244          40.5%
stream strip              622       105          16.9%     105          16.9%
stage 1 region            893       231          25.8%     355          39.8%
stage 2 region            893       262          29.4%     266          29.8%
core edges                84        39           46.9%     40           47.5%
========================  ========  ===========  ========  ===========  ========

The budget of an ECO is the routed figure of each region plus what the change adds, held under
the placer's density of 62%. Release 1.5 adds about 4 um2 padded (35 cells), in the north pair
channels and the north gap beside the bank, where the routed 1.4 layout leaves 35% and 9% of the
rows free under 62%. The level's run record gives the density of each region after the ECO.

Release 2.0
-----------

Release 2.0 (level ``let_builder_2k``) is the first derivative of the product. The chip's next
version holds twice as many tree nodes in each domain, so the node store grows from 1,024 to
2,048 nodes in macros of twice the word width, and node addresses grow from 10 to 11 bits. The
block starts from the release 1.5 sources and is laid out afresh in an outline of its own.
Everything that this section does not change stays as release 1.5 has it: ``LANES`` of 6, the
opening test, the walk, pack, the queue and stack macros, the result pipe, the register bank,
the clocks, modes, ports, budgets and every target of the requirements. What software and the
chip see at the ports and registers is in the interface manual (*let_builder interface*,
section Release 2.0).

The sources are release 1.5's copied to ``build/derivative/src`` with the release 2.0 patch
series of ``derivative/`` applied, one patch for each change to the RTL and one to the bench.
The 256x256 macro sits behind its own wrapper, ``let_sram_256x256``, beside the other wrappers,
and the project's simulation model of it stands beside the other models.

Store macros
~~~~~~~~~~~~

============  ====================  =====  ====================  ==================================
use           macro                 count  instance              address
============  ====================  =====  ====================  ==================================
test records  ``fakeram7_256x256``  4      ``u_store`` record    bank [10:9], word [8:1], half [0]
payloads      ``fakeram7_256x256``  4      ``u_store`` payload   same address as the record
peer queues   ``fakeram7_64x256``   1      ``u_pack`` queue      as release 1.5
stack         ``fakeram7_64x28``    1      ``u_walker`` stack    as release 1.5
============  ====================  =====  ====================  ==================================

Each store word holds two nodes: the even node in bits 127:0 and the odd node in bits 255:128.
The macro is 33.25 by 84.0 um, with 523 signal pins on one edge (M4), read data in the lower
and write data in the upper half of that edge, and it has no write mask. Its timing and its
clock energy equal those of the 256x128 macro, so the macro allowance of section `Power`_
(3 mW a macro) is unchanged.

Node load
~~~~~~~~~

A load writes beats at consecutive addresses from 0 until the beat flagged last, or until the
2,048th beat (address 2,047), which ends the load as if flagged. The loaded node count is the
number of beats, from 1 to 2,048 (12 bits). The store takes one beat a cycle, and
``load_ready`` keeps its release 1.5 rules.

The macro writes whole words, so a word is written only when both of its nodes are in hand.
The store holds an even beat, record and payload, in the pairing register, and writes the pair
in the cycle after its odd beat. A beat reaches a macro as follows:

=================================  ==========================================================
beat taken                         macro access, in the cycle after the beat
=================================  ==========================================================
even address, not last             none. The beat is held in the pairing register
odd address                        record and payload of bank [10:9] write word [8:1] with
                                   the beat in 255:128 and the held beat in 127:0
even address with ``load_last``    record and payload of its bank write its word with the
                                   beat in 127:0 and zero in 255:128
=================================  ==========================================================

A load of N beats therefore writes each of the two stores ceil(N/2) times. The 2,048th beat is
odd and completes its pair. A load that ends on an even address is written in the cycle after
its last beat, as every other load is, and nothing is written in a later cycle, so no write
meets the first read of a pass.

A core reset between an even beat and its odd beat drops the held beat, which is never written.
The store then holds no tree, and the next load starts at address 0. Words written before the
reset keep their contents but belong to no tree. A pass that is ready while a beat is held
waits for ``load_last``, because the store is loading, as in every release.

Reads and pipeline
~~~~~~~~~~~~~~~~~~

The walker's record read and pack's payload read enable only the macro of bank [10:9], at word
[8:1]. Address bit 0 is registered with the bank bits, and the read selects its half by it
after the macro and before the bank mux. Both selects sit in the data stage (cycle 3 of
section `Pipeline`_), so the pipeline keeps its eight stages and ``descent_cycles`` stays 7.
The half select adds one two-input mux level between the macro's output and the record
register. A register after the half select is allowed if timing needs it; it would change
``descent_cycles`` to 8 and would be entered here with its reason.

Node formats
~~~~~~~~~~~~

Node addresses are 11 bits everywhere. These fields change:

=======================  =================================================================
format                   release 2.0
=======================  =================================================================
test record 127:114      leaf: bucket pointer (14 bits, as before). Internal node: child
                         base in 124:114, 127:125 ignored
stack entry              next child 10:0, children left 13:11, open-peer mask from bit 14
                         (20 of the macro's 28 bits at ``LANES`` 6)
result entry             node address and payload address of 11 bits
output flit              node address in 20:10 (zero in an end flit), reserved 31:21
=======================  =================================================================

Release 1.x ignores bit 124 of an internal node's record, and release 2.0 reads it as child
base bit 10, so the tree-build block must write it. A tree of at most 1,024 nodes whose
internal records have bit 124 clear gives the same streams on both, with bit 20 of every node
address zero.

The checks of section `Walk`_ count to 2,048. ``child_range`` compares the last child with the
12-bit loaded node count, so a child at 2,047 is in range in a tree of 2,048 nodes and a child
at 2,048 never is. ``walk_bound`` compares the descent count with the same count, so every
pass ends within 2,048 descents. The stack keeps its 65 places.

Registers
~~~~~~~~~

STATUS carries the loaded node count in bits 27:16. ``REVISION`` reads 0x0200: major 2 names
the 2,048-node block, so software tells the capacity from bits 15:8 (1 for 1,024 nodes, 2 for
2,048). Its 16 bits are tie cells behind ``let_revision``, as in release 1.5, so a metal-only
change can give the field any value. The rest of the register map is release 1.5's.

Store clock gates
~~~~~~~~~~~~~~~~~

Each store macro keeps its own gate on its registered enable, as in release 1.3, and the
enable follows the new banks. A record gate opens in the cycle after a beat that reaches the
macro by the table of section `Node load`_, or after an issue to its bank, and a payload gate
in the same way for pack's reads. An even beat that is not last opens no macro gate. The
register groups of the store:

=========================  =====  ==================================================
group                      flops  gate enable
=========================  =====  ==================================================
load: write data, write    about  ``load_accept``, reset
index, count, state        280
pairing register           256    ``load_accept`` on an even address
record register            128    ``record_read_valid``
=========================  =====  ==================================================

The pairing register has a row of its own in the gate map. The gate checker and the gate tree
check of the level take these rules, and a spoiled store whose gates open on every beat must
fail the gate checker.

Sizes
~~~~~

=====================================  ==============================
figure                                 release 2.0
=====================================  ==============================
nodes                                  2,048
node address                           11 bits
loaded node count, descent count       12 bits
stack entry                            20 of 28 bits
store macros                           eight 33.25 by 84.0 um
macro area                             23,988 um2
=====================================  ==============================

Release 2.0 outline
~~~~~~~~~~~~~~~~~~~

The outline is a rectangle, 2 wide by 3 tall, with standard cells, taps and macros at 46% of
the core at the floorplan, flops counted as their scan twins, as in release 1.0 (section
`RTL freeze`_). The die goal is at most 68,000 um2. With the plan's estimate of 6,000 um2 of
cells and about 190 um2 of taps, the core is about 65,600 um2 (209 by 314 um) in a die of about
211 by 317 um (66,900 um2). The level's first synthesis and floorplan (run d1) gave:

=====================================  ==============================
figure                                 value
=====================================  ==============================
standard cells, flops as scan twins    5,803 um2 (8,972 flops)
taps                                   211 um2
macros                                 23,988 um2
core (2:3, on the row and track grid)  207.522 by 314.280 um, 65,220 um2
die                                    211.008 by 316.512 um, 66,787 um2
utilization at the floorplan           46.0%
=====================================  ==============================

The die meets the goal with 1,213 um2 to spare. The core height moves in steps of 2.16 um, as
in release 1.0, and the floorplan script narrows the core inside the first die that keeps the
share at or below 46%.

Release 2.0 floorplan
~~~~~~~~~~~~~~~~~~~~~

The core width is set by the macro rows. Records stand along the north edge and payloads along
the south edge, each row as two facing pairs (``MY`` and ``R0`` on the north, ``R180`` and
``MX`` on the south, read data towards the band), with the pairs flush against the core's west
and east edges. A pair channel sees the pin edges of two macros, 1,046 pins over 84 um, twice
release 1.5's. The channel is sized as in release 1.4, one vertical track for each pin after
the 25% global-routing reserve, here on M3, M5 and M7 with the reserved M7 tracks taken out:

=============================================  ========================
figure                                         value
=============================================  ========================
vertical tracks per um (M3, M5, M7 less 1/5)   27.8 + 20.8 + 12.5 = 61.1
after the 25% reserve                          45.8 per um
1,046 escapes                                  22.8 um
half-select, bank-mux and write-data cells     about 80 um2 padded, 1.0 um at 62%
channel, with the rows of the two halos        25.0 um
=============================================  ========================

The row then takes 4 x 33.25 + 2 x 25.0 = 183.0 um, which leaves a gap of 24.6 um between the
pairs in the core of 207.5 um (22.4 um between the halos). Four payload macros, two channels, the queue and its
14.49 um pin channel would need about 231 um, so the queue leaves the payload row. It stands in
the middle band just above the gap between the payload pairs, centred on it, with its pin
channel on its west side, and the stream output registers fill the gap below it, beside the
stream pins on the south edge. The stream pins keep release 1.5's spacing of two M5 tracks and
span 25.4 um, so the outermost pins lie up to 1.5 um under the inner payload macros, whose
views block only M1 to M4, and reach the strip on M5 and M6. The stack stands at the top of the band under the gap
between the record pairs, beside the walker. The lanes fill the band between the record row
and pack, which sits around the queue. The result bus keeps its band at mid-height, and its
stage regions keep an eighth of the core width, within a quarter of the width of their edges.

The cells take under a fifth of the rows, so the budget is one of where they sit. Padded
areas by region, as ``scripts/area_budget.py`` counts them (``make derivative-budget``), at
the first placement and on the routed database of run d1, with the units that fill each
region, are held below the placer's density of 62%:

========================  ========  ================================  ===========  ===========
region                    rows um2  units                             placed       routed
========================  ========  ================================  ===========  ===========
middle band               18,389    lanes, intake, pack, walker       4,098, 22%   4,328, 24%
north gap                 1,912     store read path, lanes            614, 32%     668, 35%
north pair channels       3,889     status, register bank, store      423, 11%     457, 12%
south pair channels       3,876     store                             125, 3%      142, 4%
south gap                 1,591     store payload path, pack          271, 17%     294, 19%
stream strip              315       stream output registers (pack)    106, 34%     106, 34%
queue pin channel         626       pack queue data                   283, 45%     308, 49%
above the queue           859       pack                              390, 45%     421, 49%
stage 1 region            3,723     result pipe                       262, 7%      352, 9%
stage 2 region            3,723     result pipe                       282, 8%      284, 8%
========================  ========  ================================  ===========  ===========

The routing budget takes out the supply straps, the reserved M7 tracks and the 25%
global-routing reserve:

========================================  ===================================  ==========  ======
path                                      layers and width                     tracks      share
========================================  ===================================  ==========  ======
record and payload pins, 1,046 a channel  M3, M5 and M7 in each 24.96 um       1,143       92%
                                          channel
result bus, 513 nets through each cut     M4 and M6 across the 144.1 um band   3,940       13%
record data and results across the band   M3, M5 and M7 across 207.5 um        9,509       under 15%
queue data, 512 pins                      M3 and M5 in the 14.49 um channel,   514 + 487   51%
                                          M5 over the macro
========================================  ===================================  ==========  ======

The macros block M1 to M4 only, so a channel's nets also rise over the macros on M5 to M7. The
pair channels are the tightest path on paper, but their pins meet cells that stand at the pins'
own heights, so few of the escapes run along the channel.

Every signal pin keeps the edge, layer and order along the edge that the routed release 1.5
layout gives it, spread over the new edges as in release 1.4 (section `Release 1.4
floorplan`_). The frozen check's ``pin_order`` and ``ports`` against the routed release 1.5
layout show it.

The flow is release 1.4's behind the level's own settings: scan in eight balanced chains, the
clock tree with its gates, repair, routing, a spare grid fitted to the core at about 1% of the
placed instances, the ECO stage for the last violations, GDS and the hand-off views. The shared
flow scripts change only behind settings of the level, so the rebuilt databases of releases 1.0
to 1.5 stay as they were.

Release 2.0 verification
~~~~~~~~~~~~~~~~~~~~~~~~

The bench keeps its twelve runs. The released case files set random bits in 127:124 of
internal records, which release 1.x ignores, so they are not valid input for release 2.0. The
cases are made again by the reference model with the node count as its parameter (bit 124 as
child base bit 10, bits 127:125 still random). The released trees with bit 124 of every
internal record cleared must give release 1.5's streams on the derivative. Sections for 2,048
nodes join the runs, as in release 1.5: a full 2,048-node load and walk, a tree whose sibling
groups straddle every word, half and bank boundary, the cases of section `Node load`_ and of
the interface manual's section Where requests meet, ``child_range`` and ``walk_bound`` at
2,048, and a deep tree that fills the stack. Expected values come from this section and the
model. The workload run walks a tree of more than 1,536 nodes, so that every bank is read and
written, and power is taken on it. Its figures, from the sign-off's bench (run d1's sources):

==========================  ======  ==============================================================
figure                      limit   release 2.0
==========================  ======  ==============================================================
``descent_cycles``          9       7, measured on chains in a tree of 2,048 nodes (4 and 21
                                    descents)
``sibling_stall_cycles``    0       0, on eight siblings across a bank boundary
``stream_gap_cycles``       1       1
``large_tree_cycles``               6,009 core cycles for six passes over a tree of 1,709 nodes
                                    in all four banks, from the first beat to the last flit
==========================  ======  ==============================================================

The released part of the workload keeps its figures (3,618 core cycles, 816 nodes tested, 1,862
flits sent). Power on the workload at TT is 39.49 mW with the macro allowance, against the goal
of 45 mW, and the static drop 0.51% (the sign-off of run d1).

A proof of the store unit on its own shows that after any sequence of loads a read of an
address below the loaded count returns the beat loaded there, in either half and bank. Eight
whole macro models (524,288 bits) would not close by induction, so the property is stated for
one free address held constant, with the macros cut to a model of the word that holds it. The
proof's own file says what that leaves out. It also holds every macro write to the table of
macro accesses above, and the odd half of a word to zero after an even last beat. It assumes
that no record or payload read comes while the store is loading or in a cycle with a beat, as
the interface manual requires (section Where requests meet), and a checker bound into the store
unit holds that over every bench run. A store with a half swapped, one that drops the beat at an even ``load_last``,
one that writes on every beat, one that keeps old data in the odd half and one that takes the
bank from address bits 9:8 must fail it. The last agrees with the design below address 256, so
it is checked from a start in a load just below that address rather than from reset.

Protocol models
---------------

The walker's squash and replay rule and the credit link are model checked in Murphi
(``make model``). The walker model follows the pipeline cycle by cycle, with the result
buffer, the stack, the results in flight and the failure checks, at two lanes and small trees,
and runs the design's rule beside the surviving mutant M-97's on the same inputs. The link model
holds the sender, the queues and the credit returns at two lanes. They check exactly-once
delivery, per-peer depth-first order and deadlock. What each model leaves out is stated in
its own file.

Verification
------------

The top-level testbench checks every lane's stream flit by flit against the reference model
(``model/``). Its runs and the review findings that each one covers are listed in the
*let_builder design review*. The bench prints these figures:

==========================  ======  =========================================================================
figure                      limit   definition
==========================  ======  =========================================================================
``descent_cycles``          9       difference of the times to the first flit of chain trees (one child per
                                    level) at two depths, started from idle, divided by the difference in
                                    depth and rounded up
``sibling_stall_cycles``    0       the issue-stall counter over a group of eight siblings that every lane's
                                    peer accepts, with ample credit
``stream_gap_cycles``       1       the largest gap in cycles between consecutive node flits of that group's
                                    stream, end flits left out (back to back is 1)
==========================  ======  =========================================================================

The issue-stall counter counts cycles in which the current group had a child left to issue
and the walker did not issue it.

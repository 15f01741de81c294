let_builder interface
=====================

This manual gives what is seen at the ports and registers of ``let_builder``. Release 1.2, the
1 GHz speed grade, has the ports, pins, budgets and registers of release 1.1; only the core
clock's period differs. Release 1.3, the clock-gated 850 MHz block, has the ports, pins,
budgets, registers and cycle timing of release 1.1 exactly; only its power differs. Release 2.0,
the 2,048-node derivative, has the ports, budgets and cycle timing of release 1.5 and differs
where section Release 2.0 says. Formats of records, beats and flits, the opening test and the
walk are given in the specification (*let_builder specification*, sections Formats, Opening test
and Walk). ``LANES`` is 6.

Ports
-----

All ports except the clocks are synchronous to the clock named. A transfer on a valid and
ready pair takes place at a rising edge where both are high. A valid never depends on its
ready, and the block's ready outputs come straight from registers.

=========================  ===  ===========  ======  ===========================================
port                       dir  width        clock   function
=========================  ===  ===========  ======  ===========================================
``core_clk``               in   1                    core clock, 850 MHz; 1 GHz in release 1.2
``core_rst_n``             in   1            core    core reset, active low, synchronous
``fabric_clk``             in   1                    fabric clock, 500 MHz, asynchronous to core
``fabric_rst_n``           in   1            fabric  fabric reset, active low, synchronous
``result_in_data``         in   512          core    force-result bus from the west
``result_in_valid``        in   1            core    beat valid
``result_out_data``        out  512          core    the bus, two cycles later, to the east
``result_out_valid``       out  1            core    beat valid, two cycles later
``stream_valid``           out  1            core    one flit this cycle
``stream_lane``            out  3            core    lane of the flit (peer index in the pass)
``stream_data``            out  256          core    the flit
``stream_credit``          in   LANES        core    one credit returned for each set bit
``load_valid``             in   1            core    node-load beat valid
``load_ready``             out  1            core    the store takes a beat
``load_last``              in   1            core    last beat of the load
``load_data``              in   256          core    test record (127:0) and payload (255:128)
``pass_valid``             in   1            core    pass beat valid
``pass_ready``             out  1            core    the intake takes a beat
``pass_data``              in   160          core    peer box, tag and last flag
``ahb_hsel``               in   1            fabric  AHB-Lite slave select
``ahb_haddr``              in   12           fabric  byte address
``ahb_htrans``             in   2            fabric  transfer type
``ahb_hwrite``             in   1            fabric  write
``ahb_hsize``              in   3            fabric  transfer size
``ahb_hburst``             in   3            fabric  burst type, not used
``ahb_hprot``              in   4            fabric  protection, not used
``ahb_hwdata``             in   32           fabric  write data
``ahb_hready``             in   1            fabric  previous transfer done
``ahb_hreadyout``          out  1            fabric  this slave's transfer done
``ahb_hresp``              out  1            fabric  always OKAY (0)
``ahb_hrdata``             out  32           fabric  read data
``scan_en``                in   1            both    scan shift enable, 0 in ``func``
``scan_in``                in   8            both    chain inputs
``scan_out``               out  8            both    chain outputs, 0 until the chains are stitched
=========================  ===  ===========  ======  ===========================================

Port budgets in ``func`` count from the mean clock arrival at the registers.

===============================================  ==================  =======================================
ports                                            budget              note
===============================================  ==================  =======================================
``result_in_*``                                  input 590 ps
``result_out_*``                                 output 590 ps
``stream_*``                                     in and out 650 ps   credits come from the network interface
``load_*``                                       in and out 530 ps
``pass_*``                                       in and out 590 ps
``ahb_*``                                        in and out 800 ps   fabric clock
``core_rst_n``                                   input 590 ps        as the north ports of the core clock
``fabric_rst_n``                                 input 800 ps        as the AHB ports
``scan_*``                                       in and out 2.0 ns   ``shift`` only
===============================================  ==================  =======================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

Force-result bus
~~~~~~~~~~~~~~~~

``result_out_data`` and ``result_out_valid`` equal ``result_in_data`` and ``result_in_valid``
two core cycles earlier. During a core reset ``result_out_valid`` is low and beats in the pipe
are dropped. A beat presented in the first cycle after the reset ends is carried. The data
is not defined while the valid bit is low.

Node load
~~~~~~~~~

Beats are written at addresses 0, 1, 2 and on, until the beat with ``load_last`` or the
1,024th beat. ``load_ready`` is low during a core reset and at the first three rising edges after
it ends (a beat can first be taken at the fourth), and while a pass is in the walker or pack,
from the edge at which it starts. A closed pass that has not started (under CONTROL.hold, or
behind a load) leaves it high. A beat that arrives while ``load_ready`` is low waits.

Pass intake
~~~~~~~~~~~

Beats fill one pass buffer, lane 0 first. The beat with the last flag, or the LANES-th beat,
closes the pass. ``pass_ready`` is high while a pass buffer is free or being filled and the
domain is out of reset. After a core reset it is low for as long as ``load_ready`` is
(section Node load). There are two pass buffers: one can hold the pass that is walking or still
in pack, the other a pass that waits. A pass can start in the cycle after its closing
beat. A closed pass starts when the walker is free, the store is not
loading, and CONTROL.hold is clear.

Node stream
~~~~~~~~~~~

``stream_valid`` is high for one cycle for each flit, with ``stream_lane`` and
``stream_data``, which hold their last values while ``stream_valid`` is low, except in the
first cycles of a core reset. There is no ready: a flit is sent only on a credit of its lane. After a core
reset every lane has no credit. The network interface returns credits as one-cycle pulses,
one bit a lane, and may return up to 16 a lane. The credit is taken when the flit is chosen
for the output register, one or two cycles before ``stream_valid``. For each lane the flits arrive in the order
of that peer's stream. The order between lanes is free. The network interface must return each lane's
credits without waiting for flits of another lane, because the sender takes items in one
order for all lanes and a lane whose queue is full holds the others back.

Registers
---------

The bank is a 32-bit AHB-Lite slave with no wait states, at word addresses in ``ahb_haddr``
11:2. A transfer is an address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
high (NONSEQ or SEQ). A write with ``ahb_hsize`` other than word is ignored, and a read
returns the whole word. Writes to read-only registers and accesses to unlisted addresses have
no effect, and unlisted addresses read as zero. Bits that a register's row does not list read
as zero. ``ahb_hresp`` is always OKAY.

=======  ================  ====  =========================================================
offset   register          type  fields
=======  ================  ====  =========================================================
0x000    ``ID``            RO    31:8 0x4C4554, 7:0 LANES
0x004    ``CONTROL``       RW    0 hold: no new pass starts. 1 clear: the core counters, and
                                 from release 1.1 ERRORS, are held at zero. Both are taken by
                                 the core only between passes
0x008    ``STATUS``        RO    0 pass in the walker or pack, from its start until the
                                 sender takes its last end item (its flits may still wait
                                 in the peer queues), 1 tree loaded, 2 loading, 3 core in
                                 reset, 26:16 loaded node count, while loading the beats
                                 taken so far (27:16 in release 2.0)
0x00C    ``ERRORS``        RO    4:0 OR of the error flags recorded since the core reset
                                 (release 1.1: or since the core's clear bit last fell),
                                 5 credit_overflow
0x010    ``PASSES``        RO    passes ended, with or without an error, counted when the
                                 walker commits the end entry
0x014    ``NODES_TESTED``  RO    node addresses issued to the lanes, squashed ones included
0x018    ``FLITS_SENT``    RO    flits sent on the stream
0x01C    ``ISSUE_STALLS``  RO    cycles in which the current group had a child left to issue
                                 and the walker did not issue it
0x020    ``REVISION``      RO    from release 1.5: 15:8 major and 7:0 minor release number,
                                 0x0105 in release 1.5 and 0x0200 in release 2.0, 31:16
                                 zero. Set by metal. Earlier releases read zero here, as at
                                 every unlisted address
=======  ================  ====  =========================================================

REVISION (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the bank holds ``REVISION`` at 0x020 (word 8). In release 1.0 to 1.4 word 8 is
unlisted and reads zero, so zero means release 1.4 or earlier, and 0x0105 means release 1.5. The
value is not a register: each of its 16 bits is a tie cell in the block's layout, one
``TIEHIx1`` or ``TIELOx1`` a bit, read through the bank's read mux. A later release that changes
only metal (M1 to M4 and V1 to V3; every base layer and every layer from V4 up as released) can
give the field any value, by joining a bit's read-mux input to a tie cell of the other kind.
The register is read-only: a write of any size to it has no effect and answers OKAY. It has no
reset and is not a status copy, so it reads the same value in every cycle in which a read
completes: during a core reset, in the first cycle after either reset ends, and when the
status copies read zero. The specification (*let_builder specification*, section Release 1.5)
gives the field's cells and the edit.

CONTROL resets to zero with the fabric domain. The counters are 32 bits, wrap, are cleared
by the core reset, and count each event one cycle after it. In release 1.0 CONTROL.clear holds
only the four counters at zero, and ERRORS, ``credit_overflow`` included, stays set until a core
reset. From release 1.1 the clear holds ERRORS at zero as well (section Clearing below).
Registers at 0x008 to 0x01C are copies that the status handshake
refreshes continuously, at most 40 core cycles old. From four fabric cycles after a core
reset starts until the bank sees it end (within four fabric cycles after it ends) they read as
zero, except STATUS bit 3, which reads one.

Clearing
~~~~~~~~

The core keeps its own clear bit. At every core clock edge at which the walker is idle, the bit
takes CONTROL.clear as seen through the two-flop synchronizer. While a pass is in the walker
the bit keeps its value, so a clear written during a pass is taken in the first cycle after
the pass's end entry, when the walker has gone idle. At every edge at which the core's clear
bit is one, the four counters are set to zero instead of counting. In release 1.1 ERRORS is
set to zero at the same edges instead of taking new flags, so software can clear the sticky
flags without a core reset. A flag is recorded at the edge that ends the cycle in which it is
raised: a pass's flags at the edge that commits its end entry, ``credit_overflow`` at the edge
that drops the credit.

Software can't see the core's clear bit, and register reads are up to 40 core cycles (47 ns,
and 40 ns in release 1.2) old, so the clear is used with hold, as follows. The waits below hold
for both speed grades.

1. Write CONTROL with hold set (0x1), and read STATUS until bit 0 (pass in the walker or pack)
   reads zero, counting only reads issued 60 ns or more after the write.
2. Write CONTROL with hold and clear set (0x3). With the walker idle the core takes the clear
   within four core cycles, so every read issued 60 ns or more after this write returns zero
   in ERRORS and the counters.
3. Write CONTROL with hold alone (0x1), wait at least 6 ns (three fabric cycles), and then write
   CONTROL to zero. Hold and clear have separate synchronizers, so a single write of zero could
   let a pass start one edge before the clear falls, and that pass's flags would be dropped.

Flags recorded after the core's clear bit falls stay set. A flag raised while the bit is one is
lost, and so are the flags and counts of a pass that starts while it is one, except that
FLITS_SENT counts its flits that leave after the bit falls. The outcomes where
the clear meets an error on the same flag are listed in the table below.

In releases 1.0 to 1.4 ERRORS, the ID register and the rest of the register map read the same,
so software can't tell a 1.1 block from a 1.0 block through the bank, and takes the release
from the chip's own version record. On a 1.0 block the clear leaves ERRORS alone in every one of
these cases, and only a core reset clears it, so step 2 must give up after a bounded number of
reads.

From release 1.5 software reads ``REVISION`` (0x020) once before the sequence:

- Zero: the block is release 1.0 to 1.4, and may be a 1.0 block. The sequence is the one above,
  and step 2 still gives up after a bounded number of reads; the release is then taken from the
  chip's version record, and a core reset clears ERRORS on a 1.0 block.
- 0x0105 or more (major 1 and minor 5 or more, or a later major): the clear holds ERRORS at
  zero, so step 2 needs no bound. A read of ERRORS issued 60 ns or more after the write of 0x3
  that is not zero is a fault of the block.

Release 2.0
-----------

Release 2.0 (level ``let_builder_2k``) stores 2,048 nodes. Its ports, pins' edges and order,
budgets, clocks and register map are release 1.5's, with these differences:

=======================  ====================================================================
item                     release 2.0
=======================  ====================================================================
node load                beats at addresses 0 to 2,047, until ``load_last`` or the 2,048th
                         beat, which ends the load as if flagged
test record 127:114      internal node: child base in 124:114 (11 bits), 127:125 ignored.
                         Release 1.x ignores bit 124, so the tree-build block must write it
output flit              node address in 20:10, reserved 31:21
STATUS                   loaded node count in 27:16, up to 2,048
``REVISION``             0x0200
=======================  ====================================================================

Software tells the capacity from ``REVISION`` bits 15:8: 1 means 1,024 nodes (release 1.5) and
2 means 2,048. Zero means release 1.4 or earlier, with 1,024 nodes. A tree of at most 1,024
nodes whose internal records have bit 124 clear gives the same streams on release 1.5 and
release 2.0, with bit 20 of every flit's node address zero. Loads keep one beat a cycle and
``load_ready`` keeps its rules, so a load of N beats takes as long as in release 1.5.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - node load during a walk
     - ``load_ready`` stays low until no pass is in the walker, the sender has taken the last end item of every pass and the last payload has been read. The beat waits
   * - pass ready during a load
     - the pass waits for the beat with ``load_last``
   * - pass ready and a beat in the same cycle
     - the beat is taken and the pass waits for the load. A pass starts only in a cycle in which no beat is taken, and ``load_ready`` falls at the next edge
   * - pass queued behind a load
     - walks the tree that is loaded when it starts
   * - pass with no tree loaded
     - ends at once, one end flit a lane with ``no_tree``
   * - load or pass beat at the first edge of a core reset
     - taken and dropped with the rest of the domain's state
   * - AHB access during a core reset
     - completes at once. Status registers read zero and STATUS bit 3 one, from four fabric cycles after the reset starts. A CONTROL write is stored
   * - AHB access in the first fabric cycles after a fabric reset
     - the address phase is taken, ``ahb_hreadyout`` is low until the domain is out of reset, and the transfer completes one fabric cycle after that
   * - AHB access during a fabric reset
     - ignored, ``ahb_hreadyout`` high
   * - CONTROL read right after a CONTROL write
     - returns the written value (the write completes in the read's address phase)
   * - queue write and queue read
     - the write takes the port, the read waits for a free cycle
   * - credit returned while a flit is chosen
     - the count stays the same
   * - credit above 16 after the cycle's take
     - dropped, ERRORS.credit_overflow set (in release 1.1 not set while the core's clear bit
       is one)
   * - credit returned in the first cycle after a core reset
     - counted
   * - result-bus beat during a core reset
     - dropped
   * - CONTROL written during a pass
     - taken when the pass ends. A value written and overwritten within one pass is never taken
   * - error flag raised in the cycle in which the core takes the clear (release 1.1)
     - recorded at that edge, since the core's clear bit is still zero in that cycle, and set to
       zero at the next edge. The bit is lost unless a status snapshot captures it in the clear's
       first cycle, the one cycle in which ERRORS holds it
   * - error flag raised while the core's clear bit is one (release 1.1)
     - dropped. ERRORS stays zero, and the flag is not recorded when the clear ends
   * - CONTROL.clear set during a pass (release 1.1)
     - taken in the cycle after the pass's end entry. The pass's own flags, recorded at its end
       entry, are set for two cycles and then cleared with the rest. A pass that starts while the
       core's clear bit is one keeps the bit at one until its end entry, also if software drops
       CONTROL.clear meanwhile, so its flags are dropped
   * - status snapshot taken in the first cycle of the clear (release 1.1)
     - holds ERRORS and the counters from before the clear, because they are set to zero at the
       end of that cycle. The next snapshot holds zero, so reads return the old values until
       the read age bound of section Registers has passed
   * - core reset while CONTROL.clear is set (release 1.1)
     - the reset clears ERRORS, the counters and the core's clear bit. CONTROL keeps its value,
       and its synchronizer has no reset, so the core takes the clear again at the first edge
       at which the domain is out of reset (the walker is then idle). ERRORS stays at zero
       until software drops the clear
   * - read of REVISION in the first fabric cycle after a fabric reset ends (release 1.5)
     - returns 0x0105. A read whose address phase was taken in the last cycles of the reset
       waits with ``ahb_hreadyout`` low and completes with 0x0105, one fabric cycle after the
       domain is out of reset
   * - read of REVISION in the first cycle after a core reset ends (release 1.5)
     - returns 0x0105
   * - read of REVISION during a core reset (release 1.5)
     - returns 0x0105, while the status copies read zero and STATUS bit 3 one
   * - write of any size to REVISION (release 1.5)
     - no effect, OKAY. The next read returns 0x0105
   * - read at 0x024, or at any other unlisted address (release 1.5)
     - zero, as in every release
   * - read at 0x020 on a release 1.0 to 1.4 block
     - zero: the release is 1.4 or earlier, and the clearing sequence keeps its bounded wait
   * - core reset after an even beat of a load and before the odd one (release 2.0)
     - the held beat is dropped with the rest of the domain's state and is never written. No
       tree is loaded, and the next load starts at address 0
   * - ``load_last`` on an even address (release 2.0)
     - the beat is written in the cycle after it is taken, with the odd half of its word zero.
       The count is the address plus one (2,047 for a last beat at 2,046)
   * - ``load_last`` on an odd address (release 2.0)
     - the beat completes its pair, which is written in the cycle after it (a count of 2,048
       for a last beat at 2,047)
   * - 2,048 beats without ``load_last`` (release 2.0)
     - the 2,048th beat, at address 2,047, ends the load as if flagged. The count is 2,048
   * - pass ready while an even beat is held (release 2.0)
     - the store is loading, so the pass waits for the beat with ``load_last``
   * - child base or last child at 2,047 (release 2.0)
     - in range when the tree holds 2,048 nodes, a ``child_range`` error otherwise
   * - last child at 2,048 (release 2.0)
     - a ``child_range`` error in every tree
   * - read of REVISION on a release 2.0 block
     - 0x0200 in every case in which release 1.5 returns 0x0105
   * - fabric reset while CONTROL.clear is set (release 1.1)
     - CONTROL returns to zero, and the core drops its clear bit at the first edge at which the
       walker is idle and the synchronizer shows the zero. Flags recorded after that edge stay set

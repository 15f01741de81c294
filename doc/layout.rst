let_builder layout
==================

The block is laid out flat on ASAP7 by a make flow of eight stages: synthesis, floorplan, power
grid, placement, clock tree, routing, ECO and GDS. Each stage reads the database of the one
before and saves its own under ``build/flow``. A stage is redone only when the content of one of
its inputs changes. The make targets and the tool behind each are listed in *Tools*, section
Steps. The figures come from the make run of record r08 in the table of runs (commit 82096d5,
``LANES`` = 6), unless a table or paragraph names another run. The flow from synthesis to the hand-off views
takes about 80 s on 8 threads.

.. image:: images/routed.png
   :width: 400

The picture is made from ``final.def`` by ``make routed-picture``, without supply wiring and
fill.

Floorplan
---------

The core is sized so that standard cells, taps and macros fill 46% of it after synthesis, with
every flop counted as its scan twin. The outline is 2 wide by 3 tall. The macros' pins must
lie on M4 tracks while the macros stay on the row grid, which allows only every eighth row, so
the core height moves in steps of 2.16 um. The floorplan script therefore takes the first die
that leaves the share at or below 46% and narrows the core inside it until the share is met.

=========================  ==============================
figure                     value
=========================  ==============================
scan flops                 7,412
cell area                  4,593 um2
tap area                   174 um2
macro area                 12,880 um2
core                       159.246 by 240.840 um
core area                  38,353 um2
die                        162.060 by 243.090 um
die area                   39,395 um2
utilization                46.0%
=========================  ==============================

Macros
~~~~~~

=====================  =====================  ===========  ========================================
macros                 place                  orientation  note
=====================  =====================  ===========  ========================================
record, banks 0 and 1  north edge, west pair  MY, R0       pins face a channel of 14.98 um
record, banks 2 and 3  north edge, east pair  MY, R0       pins face a channel of 14.98 um
payload, banks 0, 1    south edge, west pair  R180, MX     read data on top, pins face the channel
payload, banks 2, 3    south edge, east pair  R180, MX     read data on top, pins face the channel
queue                  south, centred         R0           16.2 um above the core edge
stack                  middle band, centred   R0           under the gap between the record pairs
=====================  =====================  ===========  ========================================

Macros are found by master and instance name, placed on the row grid and moved by whole rows
until their M4 pins lie on M4 tracks. The payload macros stand flush on the core's south edge,
so the core starts on the row that aligns them. The core ends on the first row boundary above
the record macros, so no short rows are left over them.

Every macro has a halo of 1.08 um (20 sites, 4 rows) on each side, made by cutting the rows.
That keeps cell pins clear of the macro edge and still leaves rows of 12.8 um in each channel
for the bank mux, the record register and the hold buffers of the macro inputs (about five an
input). The queue stands on a strip of 14.04 um of rows, 52 rows, that holds the stream output
registers next to the stream pins.

Pins
~~~~

===============================================  ======  ===============================================
ports                                            edge    placement
===============================================  ======  ===============================================
``result_in_*``                                  west    by hand, bits alternating on M4 and M6
``result_out_*``                                 east    at the heights of the matching input bits
``stream_*``                                     south   M5, within 10 um of the queue's sides
``load_*``, ``pass_*``, ``ahb_*``, clocks,       north   M5, placed by the pin placer
resets, ``scan_*``
===============================================  ======  ===============================================

The result bus takes every other track on M4 (0.096 um) and on M6 (0.128 um) in a band from
105.1 to 137.7 um, centred on the middle band between the macro rows.

Regions and padding
~~~~~~~~~~~~~~~~~~~

==============  ==========================================  ===========================================
region          box                                         members
==============  ==========================================  ===========================================
``stage1``      west eighth of the core, middle band        instances named ``*stage1_*``
``stage2``      east eighth of the core, middle band        instances named ``*stage2_*``
``stream_out``  the strip under the queue, 10 um wider      the registers that drive the stream outputs
==============  ==========================================  ===========================================

The regions are inclusive: their members must stay inside, and other cells may use the room
left. The stage regions take an eighth of the width, well within the quarter allowed, because
in a quarter the placer drew the stage 2 registers to its inner edge and their port drivers
broke the slew limit. Every flop and every cell with four or more inputs gets one site of padding on each
side. The cells are taken from the libraries by query (342 masters over the three Vt).

Reserved tracks
~~~~~~~~~~~~~~~

One M7 track in five (every 0.320 um, starting at the third track) is covered by a routing
blockage over the full height of the die, for the chip's own nets. There are 507 of them.

Power grid
----------

=======  ============================================  ==========================================
layer    shapes                                        joined to
=======  ============================================  ==========================================
M1, M2   rails, 0.018 um, on every row                 each other, M5
M5       straps 0.120 um, pitch 5.4 um                 M2, M6, and the macros' M4 supply pins
M6       straps 0.288 um, pitch 5.4 um                 M5, M8
M7       via pads only                                 M6 to M8
M8       straps 0.288 um, pitch 10.8 um, over M6       M6, M9 (cut pitch 0.114 um)
M9       straps 1.6 um, pitch 21.6 um, supply pins     M8
=======  ============================================  ==========================================

The core M5 straps run over the macros and meet their M4 supply pins. M8 lies right over every
second pair of M6 straps, and the grid script adds the stacks between them: one column of
three cuts (pitch 0.080 um) midway between two reserved M7 tracks, so the M7 pads keep off the
reserved tracks. M8 and M9 get the resistances of the extraction rules (8.4e-3 and 8.9e-3 ohm a
square), which the kit's technology file lacks. Both supply nets must pass the connectivity
check of the grid before the stage is saved.

Scan
----

Synthesis maps every flop to ``DFFHQNx1`` or ``DFFHQNx2``. After the floorplan each is
replaced by the ``SDFH`` flop of the same drive and Vt, under the same name and with the same
QN polarity. ``SE`` is wired to ``scan_en``.

After the first global placement the flops are stitched by location into eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``. The core flops are cut into eight strips from west to
east and walked from north to south, and the fabric flops follow at the tails, walked back
north. The chains hold 1,085 flops each, with the 172 fabric flops at the tails. A flop inside a ``u_sync*`` instance is never the last
of a chain. The tie cells that held ``scan_out`` low are removed. Repair then builds the buffer
tree of ``scan_en``, whose port drives two or three buffers.

Placement
---------

Global placement is timing and routability driven at a target density of 0.62, once before and
once after the stitch. The padding of one site beside every flop and every cell with four or
more inputs is set again in each session that places cells, because the placers keep it outside
the database. During both runs each stage region carries a soft partial blockage of 25%.
Without it the placer packed the result registers against the inner edge of their region, and
global routing then overflowed the horizontal tracks there by up to 188 tracks on 172 gcell
edges. The blockages are removed before detailed placement, because a DEF that holds them is
refused by the DEF readers. Every port that meets logic then gets a buffer. A port whose only
other pin is a flop (the result-bus inputs and the credit inputs) keeps its direct connection,
because there a buffer adds a cell and a wire beside the flop and nothing else, and such
buffers crowded the tracks at the edge of the stage 1 region (record r05). Before the ports are
buffered the spare cells of the specification are placed on their grid, under ``dont_touch``:
107 groups, 482 spare cells and 107 tie cells (record r06). Design-rule repair, detailed
placement and a placement improvement follow. Timing is read at SS from the placed database with placement parasitics, ideal clocks,
the scan flops, the clock gates, the derates and the uncertainties of the func constraints.

=============================  ================================
figure                         value
=============================  ================================
cells after synthesis          31,367 (8,680 registers)
placed instances (no taps)     36,772, with 589 spare and tie cells
Vt mix of placed instances     RVT 86.3%, LVT 8.3%, SLVT 5.4%
worst setup slack at SS        +0.078 ns
total negative slack           0
=============================  ================================

The worst paths run from ``u_walker.pass_buffer`` to the ``distance`` registers of the lanes
(clamp stage), 27 levels deep with an arrival of 1,055 ps at the worst endpoint
(``g_lane[3].u_lane.distance[46]``, run r01 at ``LANES`` = 4). The pass-buffer select reaches 48 loads through two
buffers (133 ps), passes nine levels of box select and compare logic (270 ps), and enters a
ripple of twelve full adders (``FAx1``, 35 to 55 ps each, 580 ps in all) before two more
levels. The paths meet with 44 ps and more to spare before the clock tree and routing, so no
change of the RTL is asked for yet. A box select registered once a pass would take the first
two parts off these paths.

The flow stops with an error when check_setup reports an unconstrained endpoint, when an
object query of the constraints matches nothing, when a macro is off the core, off the row
grid, off track or overlaps another, when a supply pin is left open, when the SLVT share
exceeds 35% or when ``scan_en`` has no buffer tree.

Clock tree
----------

Both trees are built in one run of the tree builder from the placed design. The root buffer
stands next to ``core_clk`` in the middle of the north edge. Trunk levels use ``BUFx12f`` and
``BUFx16f`` in LVT, the leaf levels ``BUFx4``, ``BUFx6f`` and ``BUFx8`` in LVT, and the builder
aims at 50 ps of slew at the sinks at SS and 40 ps of skew. The macro clock pins stay on the
register tree, so each macro is clocked within the skew of the registers around it.

The clock nets above the leaf level (62 in the routed design: every net that drives a buffer or
a clock gate) must route on M5 to M7. Three things stood in the way, and the clock stage mends
two of them before repair. A clock gate and the root buffer of its tree were often placed in
one routing cell (0.57 um), and the global router gives such a link no guide on M5 to M7, so
each such buffer moves 2 um from its gate, towards its own loads (12 buffers). A tree cell
whose pin stands beside an M5 supply strap finds no free M5 track above the pin, and the router
then reached M5 off the cell with up to 1.25 um of M4, so those cells move by whole sites until
their pins are 0.1 um clear of every strap (31 cells). The nets above the leaf level then get
the double spacing rule on M5 to M7. Double width is not asked for, because the router writes a
doubled width as taper and then drops the spacing as well.

After the tree the constraints are read again with ``::clock_tree_built`` set, so the port
budgets count from the mean clock arrival of the built tree. Timing is then repaired at SS and FF
together, each corner with its own Liberty and the macros' typical views in both: setup to a
margin of 10 ps, then hold to a margin of 8 ps. ``scan_en`` is left free during repair, so the
shift paths through the SI pins get their hold buffers too. Detailed placement follows.

Skew is taken over every clock pin of the clock's registers and macros, as the latest late
arrival less the earliest early arrival, derates included. The stage stops with an error if the
core skew exceeds 80 ps at either corner or the core insertion exceeds 350 ps at SS.

=============================  =============  =============
figure (after the ECO)         SS             FF
=============================  =============  =============
core sinks                     8,518          8,518
core insertion                 187 to 248 ps  114 to 165 ps
core skew                      61.0 ps        50.9 ps
fabric sinks                   172            172
fabric insertion               108 to 132 ps  63 to 79 ps
fabric skew                    23.4 ps        15.6 ps
=============================  =============  =============

The builder resized the ``ICGx4`` gates of the RTL by their load: ``ICGx8DC`` on the eight
result-pipe gates and ``ICGx2`` to ``ICGx6p67DC`` on the intake gates, mostly SLVT. Each gate
takes 18 to 27 ps from CLK to GCLK at SS, well inside the 120 ps that the clock plan allows for a
gate and its branch. Every gate's delay is listed in ``build/flow/reports/eco_tree.rpt``.

Routing
-------

Signals route on M2 to M7, clock nets above the leaf level on M5 to M7, and M8 and M9 carry only
the supply grid. The reserved M7 tracks are routing blockages from the floorplan and stay free.
Every layer keeps 25% of its global-routing capacity in reserve for pin access. The clock nets
above the leaf level are held to M5 to M7 by the layout tool's own net setting, which repair
buffers on them inherit, and the detailed router takes them first, with vias kept inside the
pins on M1 and M2. Routed first, their pins get the via stacks over the cell before signal wires
fill M4 and M5 around them.

The routing stage runs global routing, then repairs slew, setup (5 ps margin) and hold (5 ps
margin) on the global routes with ``scan_en`` free, legalizes, and updates the routes of the
touched nets. Antennas are checked before and after detailed routing. The kit's technology LEF
has no antenna rules, so both checks find nothing. Detailed routing is bounded to 64 iterations
and 50 minutes. The rows are then filled with the kit's decap and filler cells of all three Vt,
and the fill is joined to the supplies. The routed database and its DEF are written before any
extraction, because extraction drops the router's patches. The stage then extracts with the
platform's rules and writes ``build/flow/route.spef`` for the ECO.

=============================  ==================================================
figure                         value
=============================  ==================================================
global route, after repair     2 gcell edges over the reserve, by 1 track each
gcell edges over capacity      0
router violations              0
antenna violations             0
setup at SS, routed            +65.4 ps
hold, routed                   +7.7 ps
=============================  ==================================================

The figures are those of run r08. The two edges left over the reserve lie in the routing cells
that straddle the queue macro's west edge (x 66.12 to 66.69 um), where each M4 pin of the macro
takes its own track, so that the reserve leaves 6 tracks and the pins' own wires use 7. Real
capacity is not exceeded, the edges carry M4 pin wires of the block alone, no M7 track is used
there, and detailed routing has no violation. The edges at the west end of the stream output
strip went when the stream pins were kept 2 um inside the strip's ends (run r06), and those at
a payload macro's pin edge when the clock nets left M2 to M4 (run r07). In run r03, before the
port buffers and the padding in every session, four edges were left over the reserve, in r04,
with a buffer on every port, 53, and in r05 12.

ECO
---

The ECO stage runs three sessions on the routed database. The first reads the func
constraints and repairs setup and hold. The second reads the shift constraints and repairs hold
only, because in shift both trees run from the tester clock, so the paths into the
synchronizers between core and fabric, whose hold checks func cuts, are timed for hold. A
session that finds setup under 0 ps or hold under 3 ps removes the fill, repairs on the
incremental global routes, legalizes, removes the wires of every net whose pins changed or
moved, routes those nets again in detail and fills the rows anew. Otherwise it saves the design
unchanged.

The third session mends the pin access of the clock nets above the leaf level. The router can
land a pin's via stack on the M3 track just beside the cell, 20 to 35 nm off its footprint,
which rule (a) does not allow. The session finds every clock wire on M2 to M4 that lies off
every cell of its net, moves the nearest cell two sites towards it, holds the moved cells firm
while their neighbours are legalized, and routes the touched nets again, for up to three rounds.
It writes ``build/flow/eco.odb`` and the sign-off inputs ``build/flow/final.def`` and
``build/flow/final.v`` before any extraction.

In run r08 the func session found nothing to repair (setup +65.4 ps, hold +7.7 ps with the
flow's estimate). The shift session started at -46.3 ps of hold, repaired it and rerouted 696
nets. The pins session moved three clock buffers in one round and rerouted 17 nets, and found
no clock wire off a cell in its second round. The router had no violation left.

Release 1.1 change
------------------

``flow/eco1.tcl`` (``make eco1``) makes release 1.1 on the routed 1.0 database
``build/flow/eco.odb`` and writes ``build/eco1``. It reads the 1.0 parasitics, finds the clear
flop and the six ERRORS flops by name, and reports the slack through the clear flop's output and
each ERRORS flop's D pin. It then takes, for each ERRORS flop, the ``NAND2x1`` and ``INVx2`` of
the nearest spare group that has both free, moves their inputs off the group's tie net, and
connects the flop's old next state and the inverted clear to the NAND gate, the NAND gate to the
inverter and the inverter to the D pin. The inverted clear comes from the clear flop's ``QN``
through the nearest free ``BUFx2`` on each side of the flop, one for the five flops to its north
and one for the flop 73 um to its south. A check then requires one driver and at least one load
on every changed net. The wires of the changed nets are removed, the nets are held to M2 to M4,
and the router routes them in incremental global and detailed routing. No cell is placed,
legalized or filled, and the design is saved before extraction.

The first version drove the six NAND gates from ``QN`` directly. Sign-off's slew check then
found ten pins over the 320 ps limit at SS (369 ps at ``spare_014_nand2x1/B``), the clear net
being long and ``SDFHx1`` weak. The two buffers mended it, and 14 spare cells are used. Slack
through the changed paths, from the flow's extraction before and after the change (ps):

==========================  =======================  =======================
path through                setup SS, 1.0 / 1.1      hold FF, 1.0 / 1.1
==========================  =======================  =======================
clear flop ``QN``           +559.0 / +521.2          +27.2 / +38.1
``errors[0]`` D             +618.7 / +573.0          +60.1 / +77.1
``errors[1]`` D             +633.3 / +575.8          +55.1 / +77.0
``errors[2]`` D             +618.2 / +551.0          +52.0 / +77.7
``errors[3]`` D             +618.3 / +536.1          +50.4 / +83.5
``errors[4]`` D             +631.8 / +562.7          +56.1 / +83.2
``errors[5]`` D             +423.5 / +369.9          +71.9 / +79.2
==========================  =======================  =======================

The worst slack of the design stays +65.4 ps setup and +7.9 ps hold by the flow's estimate, as
in 1.0. ``make eco1-layers`` compares the two DEFs: only the 28 changed nets have new wiring, on
M1 (the enclosures of V1 vias at pins), V1, M2, V2, M3, V3 and M4. The stage takes about 8 s.

Release 1.2: the 1 GHz speed grade
----------------------------------

Level ``let_builder_1ghz`` is release 1.1's function closed with the core clock at 1,000 ps at
SS instead of 1,176 ps. Every other limit is as released, the port budgets in picoseconds
included, and the chip takes the block in the place of release 1.0: the outline and every pin
stay. ``make ghz`` builds it with the same eight stages as 1.0, in ``build/ghz/flow``, from the
1.2 sources and ``constraints/func_1ghz.sdc``, which sets the core period and then reads the
func constraints of 1.0. The 1.2 sources are the 1.0 RTL and bench copied to ``build/ghz/src``
with release 1.1's two patches and the series ``ghz/rtl/*.patch`` applied. They live apart from
``rtl/`` and ``eco/`` because the 1.0 RTL is frozen and the 1.1 build applies every patch in
``eco/``. The series is empty: no path called for an RTL change (below).

Read
~~~~

Run g1 synthesized the 1.1 RTL at 1,000 ps and laid it out with the 1.0 flow unchanged. By
arithmetic from run r08 alone, each group would lose the 176 ps taken off the period: the lanes
would end at -100 ps, the walker loop at -33 ps, pack at -27 ps and the input ports at -41 ps.
They did not, because synthesis builds each cone for the clock that it is given. In run r01
the clamp path ended in a ripple of twelve ``FAx1`` full adders (580 ps). In g1 the worst clamp
path (``pass_buffer`` to ``g_lane[1].u_lane.distance[31]``) has no full adder: 25 gates of
AND-OR, OR-AND and majority logic, most of them LVT or SLVT, take 823 ps from the clock pin to
the D pin. The cost was 2.6% more cell area (5,729.5 against 5,584.0 um2, scan twins counted)
and 32,749 cells against 31,367. The floorplan
script sized the die from that area, one step of the macro grid larger than the released die
(167.160 by 250.740 um), which the level must not do. Slack by group from ``make ghz-paths`` on
g1's routed design (SS setup, FF hold, ps), beside r08 and r08 less 176 ps:

============================  =========  ==========  ==========  =========
group                         r08 setup  r08 - 176   g1 setup    g1 hold
============================  =========  ==========  ==========  =========
lanes (clamp, square, sum)    +75.7      -100.3      +50.1       +11.9
walker and stack loop         +143.3     -32.7       +88.2       +10.8
pack                          +149.3     -26.7       +74.7       +9.2
result bus stages             +268.3     +92.3       +128.3      +12.4
input ports                   +135.1     -40.9       +69.5       +13.8
output ports                  +181.5     +5.5        +66.3       +63.6
macro reads                   +476.8     +300.8      +333.7      +187.4
macro inputs                  +381.9     +205.9      +263.6      +13.2
============================  =========  ==========  ==========  =========

Plan
~~~~

What limits each group at 1,000 ps, read from g1's paths, and the fix at its cause:

* Lanes: the pass-buffer select (``u_walker.pass_buffer``) reaches the 864 box multiplexers of
  the six lanes and then the clamp's compare and subtract; the sum stage's 35-bit sign add is
  next. Logic depth and the select's fan-out limit it. Fix in reserve, if a later run loses the
  margin: a box register in each lane, loaded from the selected buffer, which takes the select
  and its fan-out off the path. The box holds still for a whole pass, so the register adds no
  stage to the node pipeline, the model's in-flight depth stays 6 and the descent figure 7 of
  9. Not applied: g1 meets with 50 ps.
* Walker loop: pack's result-buffer head into the walker's reservation sum. Logic depth; met
  with 88 ps, no change.
* Pack: the credit inputs straight into their registers. The port budget (650 ps of 1,000)
  and the wire from the south pins limit it; the pins must stay, and each port already meets
  its flop without a buffer. No change.
* Result bus: the 590 ps budget and the wire from the west and east pins into the stage
  regions. No change.
* Input ports: ``load_valid`` to the enables of the store's 256 write-data registers. The
  budget (530 ps) and the fan-out limit it. Fix in reserve: write data taken every cycle, since
  the macros read it only in the cycle after an accepted beat, which removes the fan-out. Not
  applied: g1 meets with 69.5 ps.
* Output ports: the stream output registers to their pins, limited by the budget (650 ps) and
  the clock insertion delay. No change.
* Macros: hundreds of picoseconds to spare; the hold of the macro inputs is unchanged by the
  period.
* Vt: repair may swap to LVT and SLVT as in 1.0. The stated ceiling for this level is an SLVT
  share of 10%, well below the 35% limit; g1 placed 6.6%.
* Floorplan: the one justified change. The level keeps the released die (166.352 by 249.528 um)
  and core width (163.836 um), so the macros land where 1.0 placed them, and copies every signal
  pin's layer and box from the routed 1.0 DEF over the pin placer's choice. The cells then fill
  46.36% of the core.

Run g2 is the level: g1 with the released outline and pins (``FLOORPLAN_DIE_WIDTH``,
``FLOORPLAN_CORE_WIDTH`` and ``FLOORPLAN_PINS`` from ``ghz/ghz.mk``). Placed timing at SS, with
scan flops, clock gates, derates and uncertainty in, was +3.9 ps before the clock tree and
routing; the flow's figure after the ECO stage was +46.6 ps setup and +9.3 ps hold. Slack by
group from ``make ghz-paths`` on g2's routed design (ps):

============================  ==========  =======  ===============================================
group                         setup, SS   hold,    what limits it
                              func        FF
============================  ==========  =======  ===============================================
lanes (clamp, square, sum)    +65.7       +11.4    the sum stage's sign add into ``open``, and
                                                   for hold the scan inputs
walker and stack loop         +71.3       +12.2    pack's result-buffer head into the walker's
                                                   reservation sum
pack                          +54.5       +12.1    ``stream_credit`` into ``credit_in``: the port
                                                   budget and the wire from the south pins
result bus stages             +118.6      +11.1    the result inputs into stage 1, by the budget
input ports                   +54.5       +12.7    ``stream_credit`` as above, then ``load_valid``
                                                   into the write-data enables (+55.2)
output ports                  +89.4       +63.3    the stream output registers to their pins
macro reads                   +363.5      +185.3   record read data into the record register
macro inputs                  +261.0      +11.5    queue address, and for hold the record write
                                                   data
============================  ==========  =======  ===============================================

No group is within 5% of the period of a miss at sign-off (+50.3 ps setup, +8.9 ps hold), so
neither reserve fix is applied and the 1.2 RTL is release 1.1's. The whole sign-off and the own
checks of g2 are in its record (*g2: release 1.2 at 1,000 ps*).

Release 1.3: clock gating
-------------------------

Level ``let_builder_lp`` is release 1.1's function at 1,176 ps with the clocks of the ten macros
and of the register groups that hold still gated, as the specification plans (*let_builder
specification*, section Clock gating), in the outline and with the pins of release 1.0. ``make
lp-gds`` builds it with the stages of 1.0 in ``build/lp/flow``, from the 1.3 sources (release
1.1's two patches and the series ``lp/rtl/*.patch`` applied to a copy in ``build/lp/src``), with
the released die, core width and pins as release 1.2 has them.

The RTL instantiates 54 new clock gates: one in each SRAM wrapper in front of the macro's clock
pin, 21 on register groups with an enable and 18 on the lane stages. Synthesis keeps them, so
the netlist has 74 gates of the design and 27 spare ``ICGx1``. The tree builder sizes each gate
by its load, as it did the 20 gates of 1.0: in run lp3 42 of them became ``ICGx8DC``, the ten
macro gates among them, and the rest ``ICGx2`` to ``ICGx6p67DC``. The placer puts each macro
gate beside its macro's clock pin on the west edge, 1.2 to 6.0 um from the pin, outside the
1.08 um halo.

Three changes came out of the runs (records lp1 to lp3):

* The result entries are registers of a block of their own in each entry's gate block. Written
  into one array from sixteen blocks, they were read by the sign-off's RTL check as a memory
  that no Liberty file holds (run lp1).
* The clock stage moves a tree buffer 2 um away from the one buffer that it drives, as it moves
  a gate's root buffer (``CLOCK_MOVE_BUFFERS``, set for this level only, so that 1.0 and 1.2
  rebuild unchanged). In run lp2 two such pairs stood side by side, the router joined them on
  M2, and rule (a) failed on two nets above the leaf level.
* The flow itself needed no other change: the tree builder balanced the gated branches with the
  macro pins behind their gates, and repair met setup and hold at SS and FF in both modes.

The gated registers and macros leave the tree with more, smaller branches: 460 tree buffers
against 317 in release 1.1, and 101 clock gates against 47 (the spares included). Skew stays
within the limit at every sink, the macro pins behind their gates included: 36.2 ps at SS,
28.3 ps at TT and 25.9 ps at FF by the project's clock check (run lp3), with insertion at most
230.9 ps at SS. Placed timing at SS was +29.2 ps before the tree, and the sign-off gave +57.9 ps
setup and +10.6 ps hold. The worst path of each group, the gates' enables as a group of their
own, is in the record of run lp3. In shift, OpenSTA passes no rising edge through a gate whose
test enable is held at 1: the kit's gate cells carry two CLK to GCLK arcs under a condition
(falling edge only) and one without, and the timer disables the unconditioned arc wherever the
condition ``ENA + !ENA * SE`` of another arc is constant true. The project's OpenSTA path
report therefore left the registers behind gates untimed in shift. The layout tool keeps that
arc, so the flow's shift repair did time them (the same shift hold of -44.6 ps before repair
with either constraint file, on the 1.3 database), and the sign-off times them too.
``constraints/shift_gated.sdc`` holds ``scan_en`` on the scan flops' SE pins alone, so that
OpenSTA times the gated registers as well (on the 1.3 database, hold +10.1 ps at FF and +34.9 ps
at SS over 14,728 checks that it did not make before); release 1.4's path report and hand-off
views read it.

Release 1.4: area recovery
--------------------------

Level ``let_builder_compact`` lays release 1.3's sources out anew in a die of 148.788 by
223.182 um, 80% of the released outline (*let_builder specification*, sections Release 1.4
outline and Release 1.4 floorplan). ``make compact-gds`` builds it with the stages of 1.0 in
``build/compact/flow``. Its settings, in ``compact/settings.mk`` (floorplan and placement) and
``compact/late.mk`` (tree and ECO), switch on code in the shared scripts that the released levels
never set, so 1.0 to 1.3 rebuild unchanged; the 1.0 ``final.def`` built after the last of those
changes (commit 2c14558) equals the one built before them.

The floorplan script keeps the macro rows and pairs and takes the lost height from the middle
band. ``FLOORPLAN_QUEUE_EAST`` puts the queue halo to halo against the east payload pair, which
leaves a 14.49 um pin channel on its west side. ``FLOORPLAN_PIN_MAP`` maps every pin from the
routed 1.0 DEF by rank along its edge (``flow/pin_map.tcl``): the result bus moves down 14.016 um,
a multiple of the M4 and M6 track pitches, the north pins move 8.784 um west by whole M5
tracks with the spacing closed up where a pin would leave the edge (55 pins), and the stream
pins move under the queue. ``SPARE_GRID`` sets the spare grid to 16 by 24.

Four changes came out of the runs (records c1 to c3):

* The inverter and port buffer of every ``result_out`` bit join the stage 2 region
  (``REGION_PORT_CELLS``), and the partial blockage over the stage regions is 35%
  (``STAGE_DENSITY``). Outside the fence they sat at its inner edge, each bit crossed the
  region three times, and global routing left 115 gcell edges over its reserve there (run c1).
* The clock stage measures the 2 um between a gate and its single buffer from the gate's far
  side (``CLOCK_GATE_CLEARANCE``), since an ``ICGx8DC`` is 2.6 um wide.
* The ECO stage's pin-access session keeps two moved clock cells from landing on one spot
  (``ECO_SEPARATE_MOVES``), and moves a clock cell that abuts its driver on a net above the leaf
  level 2 um clear unless a fixed cell or the row's end is there (``ECO_SEPARATE_JOINS``). In
  run c2 a gate and its leaf buffer abutted, the router joined them on M2, and rule (a) failed.
* A level's GDS is streamed again whenever its ECO database is rebuilt.


Release 1.5: a functional ECO
-----------------------------

Level ``let_builder_eco2`` is built by ``flow/eco2.tcl`` (``make eco2-gds``) on the routed 1.4
database, after the 1.4 stages have run in their own folder. The script finds the register
bank's read path by query: each ``ahb_hrdata`` port's net must have one driver, a port buffer
with one input, and the ten ``u_regs.phase_word`` flops must all be found, or the stage stops.
It creates the 35 cells of the specification (section Release 1.5) at targets beside the port
buffers and the address flops, connects them, and takes ``phase_word[3]`` from the nearest free
spare inverter.

Every cell of the start database is set firm for one ``detailed_placement`` of the new cells.
Filler and decap cells within 8 um and 8 rows of a target are lifted first and put back under
their own names afterwards wherever no new cell overlaps them, so only those under a new cell
give way (33 in run e2), and ``filler_placement`` fills what is left. The padding of
``flow/padding.tcl`` is set, so the new four- and five-input gates keep a site clear on each
side. Wires of every net whose pins changed are destroyed between ``global_route
-start_incremental`` and ``-end_incremental``, and ``detailed_route`` builds them again on M2 to
M7, with the clock nets' layers kept as in the other ECO stages. The cells are named apart from
their nets (``eco2_leg_N`` drives ``eco2_read_N``), because the sign-off's netlist reader
refuses a cell and a net of one name.

``flow/eco2_metal.tcl`` (``make eco2-metal``) makes the metal-only edit of the field on a copy:
it reads each bit's value from the kind of tie cell on its leg's ``A2`` pin, joins each bit that
must change to the nearest tie cell of the other kind, and routes those nets again on M2 to M4
alone, as release 1.1's edit did (run e3).


Release 2.0: the 2,048-node derivative
--------------------------------------

Level ``let_builder_2k`` lays the release 2.0 sources (``make derivative-sources``) out afresh
with the stages of 1.0 in ``build/derivative/flow`` (``make derivative-gds``), in the outline that
the floorplan script derives at 46% (*let_builder specification*, sections Release 2.0 outline
and Release 2.0 floorplan). Its runs set ``MACROS`` on make's command line, so every stage reads
the views of the 256x256 store macros in the place of the 256x128 ones. Its settings, in
``derivative/settings.mk`` and ``derivative/late.mk``, switch on code in the shared scripts that
the released levels never set, so releases 1.0 to 1.5 rebuild unchanged; the six ``final.def``
files built after the last of those changes equal the ones built before them.

``FLOORPLAN_STORE_MACRO`` names the store macro, whose width the script takes from its view,
and ``FLOORPLAN_CHANNEL`` sets the pair channel to 25.0 um (24.96 on the site grid).
``FLOORPLAN_QUEUE_BAND`` stands the queue in the band over the gap between the payload pairs,
on the first row that clears the payload row and both halos, and makes the stream strip the gap
between the payload pairs' halos. ``FLOORPLAN_PIN_MAP`` maps every pin from the routed 1.5 DEF by
rank along its edge: the result bus moves up 47.616 um, the north pins move 31.104 um east, and
the stream pins move under the queue. ``SPARE_GRID`` sets the spare grid to 12 by 18, which
leaves 85 groups (1.2% of the placed instances). The settings of the later stages are release
1.4's.

The frozen check reads its start with the level's macro views, so its start is the routed 1.5
layout without its wiring and its eight 256x128 macros (``scripts/pins_def.py``, made as
``build/derivative/start_pins.def``). ``make derivative-checks`` runs the own checks on the routed
database, ``make derivative-paths`` the path report with the record and payload read groups, and
``make derivative-budget`` the area by region, which ``scripts/area_budget.py`` lays out for a
queue in the band.

GDS and views
-------------

The GDS is streamed from ``final.def`` with KLayout and the stock flow's merge script, with the
cell GDS of the three Vt libraries. The technology file is generated for each run from the
platform's with the LEF paths counted from the DEF's folder, since a GDS streamed with wrong LEF
paths loses its vias with warnings alone. The fakeram macros have no layout in the kit, so their
cells stay empty in ``build/flow/final.gds`` and are black boxes at sign-off.

The hand-off views are written to ``build/flow/views``, each corner in a session of its own with
only that corner's Liberty loaded:

==============================  ===========================================================
file                            content
==============================  ===========================================================
``let_builder.lef``             abstract as the layout tool writes it, every used layer
                                blocked over the die
``let_builder_slow.lib``        timing model at SS, also ``_typical`` (TT) and ``_fast`` (FF)
``let_builder_slow.spef``       extracted parasitics at SS, also at TT and FF
``let_builder.v``               netlist
``let_builder.sdc``             func constraints as timed, with the built tree's budgets
==============================  ===========================================================

The models are timed from a copy of the func constraints without the ``set_driving_cell`` line,
because a timing model counts the clock port's driving cell into every arc. Each session writes
the SPEF of its corner and reads it back before the model is written, because the timer sees an
extraction only through a SPEF that it has read. Before that was done (run r05) the models were
timed without wires and were optimistic by up to 213 ps. ``make handoff`` builds the package for
the chip from these views, with the abstract LEF opened on the reserved M7 tracks, as the
*let_builder integration notes* describe.

Sign-off
--------

The whole sign-off run on the layout of r08 (``make signoff`` with ``--record``, about 10
minutes, and 3.5 more for the own checks) ended with SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

=============================  ===============================================
figure                         value
=============================  ===============================================
placed cells                   41,422, of them 482 spare cells and 107 tie cells
utilization                    47.4%
setup slack, func              +73.5 ps at SS, +267.9 ps at TT, +329.8 ps at FF
hold slack, func and shift     +23.3 ps at SS, +14.8 ps at TT, +7.6 ps at FF
setup slack, shift             +7.73 ns at SS
clock latency and skew         213 ps and 28.9 ps (core registers, SS)
router violations              0
static drop                    12.49 mV (1.78%)
power                          64.9 mW, 51.7 mW of it in the macros
=============================  ===============================================

The own checks that follow it in ``make signoff`` all pass: skew and insertion, the SLVT share,
the three rules of the rule check, the scan shift through the eight chains and the four-state
check (record r08).

Timing margins by group
-----------------------

``make paths`` reads the 20 worst setup paths at SS and hold paths at FF of each mode from the
routed design, with parasitics extracted by the platform's rules, and the worst path of each
group below whether or not it is among them. On the layout of run r08 its worst figures lie
within 2.2 ps of the sign-off run's (setup +75.7 ps against +73.5 ps, hold +7.9 ps against
+7.6 ps), which extracts with its own rules.

============================  ==========  =======  ===============================================
group                         setup, SS   hold,    what limits it
                              func (ps)   FF (ps)
============================  ==========  =======  ===============================================
lanes (clamp, square, sum)    +75.7       +11.7    the pass-buffer select to the clamp stage's
                                                   ``distance`` registers (all 20 worst setup paths)
walker and stack loop         +143.3      +11.1    result-buffer state in pack to the walker's
                                                   issue reservation
pack                          +149.3      +7.9     credit counters, and for hold the scan inputs
                                                   of neighbouring flops
result bus stages             +268.3      +10.5    ``core_rst_n`` to the stage valid bits, and for
                                                   hold the scan inputs
input ports                   +135.1      +12.0    ``load_valid`` to the store's write data, and
                                                   for hold the AHB address into the register bank
output ports                  +181.5      +55.8    the stream output registers to their pins
macro reads                   +476.8      +186.4   record read data into the record register
macro inputs                  +381.9      +16.6    queue address, and for hold the record write data
============================  ==========  =======  ===============================================

In shift the worst setup slack is +7.7 ns (the 10 ns tester clock), and hold is the same as in
func at FF, because the worst hold paths of both modes end on scan inputs. No group's setup
margin rests on an estimate. The macro groups rest on the fakeram views, which are typical only:
the read paths keep 477 ps beyond a 10% derated access time of 218 ps, so an SS access time up
to three times the typical one would still meet, and the macro inputs keep 16.6 ps of hold at FF
beyond the typical 50 ps requirement. That assumption is stated in the constraints beside the
macros' derate.

Constraints
-----------

==============  ====================================  ===========================================
mode            clocks                                case analysis
==============  ====================================  ===========================================
``func``        core 1,176 ps, fabric 2,000 ps        ``scan_en`` = 0
``shift``       both 10,000 ps, synchronous           ``scan_en`` = 1
==============  ====================================  ===========================================

Both modes share the derates (5% early and late on cells and nets, 10% on the fakeram
cells), the input driver (``BUFx4_ASAP7_75t_R``, clocks included) and the 5 fF output load.
Port budgets count from the mean clock arrival at the registers and follow the interface
manual. The two resets take the budgets of the north ports of their clocks. In func the scan
inputs take the budget of the north core ports (590 ps) and the scan outputs that of the AHB
ports (800 ps), because the chains begin on core flops and end on fabric flops. In shift the
functional ports keep their func budgets and the scan ports have 2,000 ps.

The crossings between core and fabric in func are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period in each direction, with ``set_false_path -hold``.

Checks
------

The floorplan check holds the saved floorplan and the placed design to the targets of this
manual: the utilization, the outline, the macros' rows, orientations, channels, halos and
tracks, the pin edges and layers, the regions, the scan chains, the reserved M7 tracks and
the layers of the grid. It is run once more on a placed design with a record macro turned and
a result pin moved to the north edge, and must fail there.

let_builder integration notes
=============================

``let_builder`` is placed on the chip as a hardened block of 166.352 by 249.528 um. The chip's
force-result bus passes through it from west to east, the node stream leaves it to the south,
and the sequencer, the register bus, the clocks, the resets and the scan ports reach it from the
north. ``make handoff`` builds the package for the chip from the routed layout into
``build/handoff``. Ports, registers and the protocols at the ports are specified in the
*let_builder interface*, and these notes give what the chip around the block must provide.
Figures are from the layout of record r08 in the table of runs, and from the package that
``make handoff`` built from that layout, unless a table names another run.

Outline and orientation
-----------------------

==========================  ================================================================
item                        value
==========================  ================================================================
die                         166.352 by 249.528 um, origin at the lower left corner
core                        163.836 by 247.320 um
orientation                 R0 only
origin on the chip          x and y on multiples of 0.192 um
layers taken by the block   M1 to M7 over the whole die, M7 open on the reserved tracks
layers left to the chip     M8 and M9 between the block's supply straps, the reserved M7 tracks
==========================  ================================================================

The abstract gives no symmetry, so the block can be placed in R0 alone, with the result bus
entering at the west edge. The pins lie on the block's own M4, M5 and M6 tracks and the
reserved tracks on its M7 tracks, which the platform's track file lays at pitches of 0.048,
0.048, 0.064 and 0.064 um with offsets of 0.012, 0.012, 0.016 and 0.016 um from the origin. The
chip's tracks, laid by the same file from the chip's origin, meet them only where the block's
origin lies on a common multiple of 0.048 and 0.064 um in x and in y, hence 0.192 um.

Pins
----

Every signal pin is a rectangle on the die edge, 0.24 um deep on M4 and M6 and 0.084 um deep on
M5, and its exact place is given by the abstract LEF. Budgets in ``func`` count from the mean
clock arrival at the block's registers, as the *let_builder interface* (section Ports) states,
and the scan ports take 2.0 ns in ``shift``.

=====  ==============================================================  ======  =====  =======================
edge   ports                                                           layers  pins   budget in ``func``
=====  ==============================================================  ======  =====  =======================
west   ``result_in_data``, ``result_in_valid``                         M4, M6  513    input 590 ps
east   ``result_out_data``, ``result_out_valid``                       M4, M6  513    output 590 ps
south  ``stream_valid``, ``stream_lane``, ``stream_data``              M5      260    output 650 ps
south  ``stream_credit``                                               M5      6      input 650 ps
north  ``load_valid``, ``load_last``, ``load_data``                    M5      258    input 530 ps
north  ``load_ready``                                                  M5      1      output 530 ps
north  ``pass_valid``, ``pass_data``                                   M5      161    input 590 ps
north  ``pass_ready``                                                  M5      1      output 590 ps
north  ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,    M5      59     input 800 ps (fabric)
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
north  ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``                M5      34     output 800 ps (fabric)
north  ``core_clk``, ``fabric_clk``                                    M5      2      clocks
north  ``core_rst_n``                                                  M5      1      input 590 ps
north  ``fabric_rst_n``                                                M5      1      input 800 ps (fabric)
north  ``scan_en``                                                     M5      1      held low, high in ``shift``
north  ``scan_in``                                                     M5      8      input 590 ps
north  ``scan_out``                                                    M5      8      output 800 ps (fabric)
=====  ==============================================================  ======  =====  =======================

The result bus takes every other M4 and M6 track in a band at mid-height (108.4 to 141.0 um),
each output at the height of its input, so the chip's bus runs straight through the block's
row. The bits alternate between M4 and M6. The stream pins lie within 8 um of the sides of the
queue macro, near the middle of the south edge. The north pins are spread by the pin placer
along the whole edge, with ``core_clk`` at x 39.0 um and ``fabric_clk`` at x 56.2 um.

Every input is timed in the block with ``BUFx4_ASAP7_75t_R`` as its driver, and every output
with a load of 5 fF. A driver weaker than that, or a longer wire, uses up part of the budget.

Force-result bus
----------------

``result_out_data`` and ``result_out_valid`` repeat ``result_in_data`` and ``result_in_valid``
two core cycles later. Each input pin meets one register of stage 1 directly, with hold buffers
but no port buffer, in the west eighth of the core. Stage 2 stands in the east eighth and drives
each output pin through an output buffer (``HB1xp67_ASAP7_75t_SL`` on every bit). The segment
between the stages has a whole cycle inside the block, and the chip's segments on either side
have the port budgets.

The timing models give these arcs over the 513 bits, at zero slew on the data and clock pins
and 5 fF at the outputs, relative to the edge at the ``core_clk`` pin:

=============================  =========  =========
arc                            SS         FF
=============================  =========  =========
west, setup, largest           29.0 ps    -10.1 ps
west, hold, largest            131.4 ps   97.2 ps
east, clock to output, latest  533.3 ps   287.2 ps
east, clock to output, first   364.5 ps   214.3 ps
=============================  =========  =========

The setup and hold figures carry the block's 5% OCV derates. The clock-to-output figures do
not, because the chip's own derates apply to them. The west neighbour's data must be held at
the pin for 131.4 ps at SS and 97.2 ps at FF after the ``core_clk`` edge reaches the block's pin.
The input budget's minimum of 0 ps counts from the mean register arrival, 221.0 ps and 138.5 ps
after that edge (section Clocks), so a chip that meets the budget also meets the hold. The
package's Liberty check prints these figures at each build.

Clocks
------

``core_clk`` and ``fabric_clk`` enter at the north edge, where the root buffers of both trees
stand next to their pins. The two clocks are asynchronous in ``func``, and every crossing
between them is synchronized inside the block. In ``shift`` both pins must carry the same
tester clock.

The chip's tree must balance the block's core registers against its own registers at the
block's ports, with the block's insertion from the ``core_clk`` pin to its register clock
pins:

======  =====  ========  ========  ========
corner  sinks  min       max       mean
======  =====  ========  ========  ========
SS      8508   211.0 ps  236.5 ps  221.0 ps
TT      8508   156.6 ps  184.8 ps  167.7 ps
FF      8508   126.8 ps  157.0 ps  138.5 ps
======  =====  ========  ========  ========

The figures are the rise arrivals in static timing with the extracted parasitics of the corner,
propagated clocks and no OCV derate, with the port driven by ``BUFx4_ASAP7_75t_R``. Clock gates
and macro clock pins are not counted. The package holds the same table, made at each build.
The block's own skew is 34.6 ps at SS (record r08, the project's clock check), and the
sign-off command reads 213 ps of mean latency at SS with its own extraction.

Resets and credits
------------------

The network interface, the sequencer, the tree-build block and the neighbours of the
force-result bus must be reset with the core domain, by the same ``core_rst_n``, because a core
reset empties the block's queues, clears its credit counters and drops the beats in the result
pipe. ``core_rst_n`` and ``fabric_rst_n`` are active low and synchronous. Each must be
asserted and released on an edge of its own clock and held for at least 16 core cycles and 8
fabric cycles respectively, as the specification derives (section Resets). Their input budgets
are 590 ps and 800 ps.

After a core reset every lane has no credit. The network interface must return its credits (up
to 16 a lane) as one-cycle pulses on ``stream_credit``, one bit a lane. It may start in the first
cycle after the reset ends, and it must return each lane's credits without waiting for flits of
another lane. A credit beyond 16 is dropped and sets ERRORS.credit_overflow.

Status crossing
---------------

The register bank runs on ``fabric_clk`` and answers at once from its own copies of the core's
counters and flags. A four-phase handshake between the two clocks refreshes the copies
continuously, so a read returns values at most 40 core cycles (47 ns) old. From four fabric
cycles after a core reset starts until the bank sees it end, the copies read as zero and
STATUS bit 3 reads one. The chip needs no synchronizer of its own for these registers, and no
timing path of the chip crosses between the two clocks through the block.

Scan
----

==========================  ================================================================
item                        value
==========================  ================================================================
chains                      eight, ``scan_in[i]`` to ``scan_out[i]``
length                      1,085 flops each, 8,680 in all
order                       core flops first, then 21 or 22 fabric flops at the tail
shift clock                 the tester's 100 MHz on both ``core_clk`` and ``fabric_clk``
shift enable                ``scan_en`` high in ``shift``, low in ``func``
inversion                   every chain inverts from ``scan_in`` to ``scan_out``
==========================  ================================================================

The core flops are cut into eight strips from west to east and each strip is walked from north
to south. The fabric flops follow at the tails, walked back north, so the only shift path
between the two clock trees runs from core to fabric. ASAP7's scan flops have only an inverted
output, and each chain has an odd number of inversions, which the test patterns must allow for.
No chain ends on the first stage of a synchronizer. The order of the flops along each chain is
that of the SI connections in the netlist.

Supply
------

======  =====  =======================================  ==========================================
layer   net    straps                                   place
======  =====  =======================================  ==========================================
M9      VDD    8, 1.6 um wide, 21.6 um apart            first at x 8.042 um, from y 1.071 to 248.409 um
M9      VSS    8, 1.6 um wide, 21.6 um apart            first at x 5.442 um, from y 1.071 to 248.409 um
M8      VDD    23, 0.288 um wide, 10.8 um apart         x 8.042 to 160.842 um, first at y 1.833 um
M8      VSS    23, 0.288 um wide, 10.8 um apart         x 5.442 to 158.242 um, first at y 1.449 um
======  =====  =======================================  ==========================================

The M9 straps are the block's supply pins, and the M8 straps are given as pins too. The chip
joins the block at the M9 straps, from its own M9 straps laid over them or from above. The
chip may route on M8 and M9 between the straps.

Power and IR drop
-----------------

The block draws 64.9 mW at the typical corner on the bench's workload in ``func``, 51.7 mW of it
in the ten macros (record r08, sign-off power check). The macros have no power model of their
own, so their share rests on what their Liberty states and on these assumptions:

======================  =====  ================
macro                   count  power each
======================  =====  ================
``fakeram_256x128``     8      3.0 mW
``fakeram7_64x256``     1      3.0 mW
``fakeram7_64x28``      1      0.5 mW
======================  =====  ================

With the supplies held ideal at the M9 pins, the static drop is 1.78% (12.49 mV) of 0.7 V at
its worst, beside the stack macro (record r08, sign-off drop check). The requirements allow 3%
from the bumps to the cells, and the drops of the two levels add, so the chip's grid down to the
block's M9 pins must stay within 1.2% (8.5 mV) at the block's 64.9 mW.

Reserved M7 tracks
------------------

One M7 track in five is kept free of any shape over the whole die height, supply included, for
the chip's own nets:

==========================  ================================================================
item                        value
==========================  ================================================================
first track                 x 0.144 um from the origin
pitch                       0.320 um (five M7 tracks)
count                       520
last track                  x 166.224 um
opening in the abstract     0.176 um about each track
==========================  ================================================================

The chip may route one wire of the minimum width (0.032 um) on each reserved track. The abstract
blocks M7 in strips of 0.144 um between the tracks. The kit's spacing table asks 0.072 um
between a wire and a shape wider than 0.033 um, so each opening is the wire and 0.072 um on
either side. The rule check of the package confirms that no shape of the block lies on a
reserved track, and the LEF check confirms that the abstract opens every track of that list and
no other.

OpenROAD's global router merges the obstructions of a block into one rectangle a layer, so it
offers no room on the reserved tracks, and a chip net over the block needs route guides of its
own there. On a test top with the abstract of record r05, two nets given guides along the
tracks at x 0.144 and 83.024 um were routed straight over the block on M7 by OpenROAD's
detailed router with no violation, and nets to a south M5, a west M4, a west M6 and a north M5
pin of the block were routed to them with none either.

Spare cells
-----------

The block carries spare cells for metal-only changes, as the specification states (section
Spare cells), placed at the points of an even grid of 13 by 18 that lie clear of the macros and
the fenced regions:

==========================  ================================================================
item                        value
==========================  ================================================================
groups                      107, named ``spare_000`` to ``spare_106``
cells of a group            ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, all RVT, with an
                            ``SDFHx1`` scan flop in every fourth group and an ``ICGx1`` clock
                            gate in every fourth
count                       482 spare cells (428 gates, 27 scan flops, 27 clock gates) and
                            107 tie cells
names                       ``spare_NNN_KIND`` for the cells, ``spare_NNN_tie`` and
                            ``spare_NNN_low`` for the tie cell and net
inputs                      every input on the group's ``TIELOx1``
outputs                     open
==========================  ================================================================

The spares are under ``dont_touch``, and an ECO releases the ones it uses. Unused spare flops
stand outside the scan chains. An ECO that uses a spare flop must stitch it into a chain, and a
spare clock gate it uses must take ``scan_en`` on its ``SE`` pin.

Release 1.1
-----------

Release 1.1 (level ``let_builder_eco1``) changes one register behaviour and nothing at the
ports. CONTROL.clear now holds ERRORS at zero as well as the four counters, taken by the core
only between passes. The register map, the ID value and the status handshake are as in release
1.0, so software takes the release from the chip's version record, and uses the clearing
sequence of the *let_builder interface* (section Clearing).

The change was made as a metal-only ECO on the routed 1.0 database. Fourteen spare cells were
connected (``NAND2x1`` and ``INVx2`` of groups 014, 057, 066, 072, 073 and 078, and ``BUFx2``
of groups 048 and 057), and the 28 nets whose connections changed were routed again on M2 to
M4. No cell was added, moved, removed or resized, and no other net's wiring changed. These
spares remain:

==========================  ================================================================
kind                        left
==========================  ================================================================
``INVx2``                   101
``BUFx2``                   105
``NAND2x1``                 101
``NOR2x1``                  107
``SDFHx1``                  27
``ICGx1``                   27
==========================  ================================================================

The layers and masks that change are M1 (only the enclosures of V1 vias at cell pins), V1, M2,
V2, M3, V3 and M4. Every layer from V4 up, the M8 and M9 grid included, the placement, the pins,
the outline and the clock tree are those of release 1.0. The package lists the changed nets and
shapes in ``changes/layers.txt``.

The chip must take again the GDS, the routed DEF and database, the netlist and the SPEF of every
corner. The abstract LEF is unchanged. The timing models changed by at most 0.55 ps in any table
value, the core insertion delays by at most 0.1 ps, and the SDC only in the name of the register
that serves as the reference pin of the port budgets, so the chip's timing closed on 1.0 stands,
and the new models should still be loaded with the rest.

Release 1.2
-----------

Release 1.2 (level ``let_builder_1ghz``) is the 1 GHz speed grade of release 1.1: the same
function, ports, registers and budgets, closed with ``core_clk`` at 1,000 ps instead of
1,176 ps. ``fabric_clk`` stays at 2,000 ps and the shift clock at 10 ns. The block goes in the
place of release 1.0: the outline, every pin and the abstract LEF are those of release 1.0 (the
1.2 LEF equals the 1.0 one but for its header line), as are the reserved M7 tracks, the M8 and
M9 supply pins and the port budgets in picoseconds. ``make handoff
HANDOFF_LEVEL=let_builder_1ghz`` builds the package in ``build/handoff-1ghz``. Figures below
are from that package and from the layout of run g2.

Inside the outline the layout is new: the block was synthesized and laid out again, so every
mask changes, and a later metal-only change must start from the 1.2 database. The spare cells
keep the same grid, kinds and names (section Spare cells), at the places that the 1.2 placement
gave them.

The chip must take again:

==============================  ================================================================
item                            release 1.2 against release 1.0
==============================  ================================================================
GDS, routed DEF, database,      new layout; every mask changes
netlist, SPEF of each corner
timing models at SS, TT, FF     new, made at 1,000 ps. Result bus at SS: west setup at most
                                31.6 ps (29.0), hold at most 127.5 ps (131.4), east clock to
                                output 340.0 to 449.5 ps (364.5 to 533.3); at FF: setup at most
                                -22.9 ps (-10.1), hold at most 94.5 ps (97.2), clock to output
                                199.3 to 247.6 ps (214.3 to 287.2)
SDC of both modes               ``func`` with the core clock at 1,000 ps and the crossing bound
                                of 1,000 ps
core clock insertion            mean 216.1 ps at SS (221.0), 163.6 ps at TT (167.7), 134.7 ps
                                at FF (138.5); min to max 203.0 to 226.1 ps at SS
power                           76.7 mW at TT on the workload (64.9), 61.2 mW of it in the
                                macros (51.7), with the macros' power scaled to 1 GHz
static drop                     14.7 mV, 2.10% (12.5 mV, 1.78%), with ideal supplies on the
                                M9 pins
scan                            eight chains of 1,085 flops as before, on the same ports; the
                                order of the flops along each chain is new, so test patterns
                                must be made again
==============================  ================================================================

The chip keeps the block's place, its pin connections, its route guides over the reserved M7
tracks, its supply connection at the M9 straps, the port budgets and the register map. The
chip's own paths to and from the block see the same budgets; its clock tree must balance to the
new insertion figures. The block's own skew is 35.7 ps at SS (run g2, the project's clock
check). Software cannot tell release 1.2 from 1.1 or 1.0 by the register bank, as for release
1.1: the chip's version record must name the release and speed grade.

Views and their limits
----------------------

===============================  ==============================================================
file                             content
===============================  ==============================================================
``layout/final.def``             routed DEF of the block, as sign-off read it
``layout/final.odb``             database written by OpenROAD from that DEF
``layout/final.gds``             GDS streamed from that DEF
``views/let_builder.lef``        abstract: pins, M8 and M9 supply pins, M1 to M7 blocked
``views/let_builder_slow.lib``   timing model at SS, also ``_typical`` (TT) and ``_fast`` (FF)
``views/let_builder_slow.spef``  extracted parasitics at SS, also at TT and FF
``views/let_builder.v``          netlist
``views/let_builder_func.sdc``   constraints of ``func`` as timed, also of ``shift``
``views/clock_insertion.txt``    the insertion delays of section Clocks
``checks/``                      rule check with its report, and the LEF and Liberty checks
``doc/``                         these notes and the *let_builder interface*
``flow/``                        the flow library, which runs with the kit and the tools named
                                 in its README
``MANIFEST.txt``                 sha256 of every file, the commit, the tool versions, and
                                 which tool wrote and reads each file
===============================  ==============================================================

The views have these limits:

* The fakeram macros have typical timing views only, so timing through them, and the power
  and drop figures, are estimates. Their timing carries twice the OCV derate in the block's
  constraints, and so do the models' arcs that pass them.
* The fakeram macros have no layout in the kit. Their cells in the GDS are empty, so DRC and
  LVS take them as their LEF pins, and the chip's own GDS merge sees black boxes there.
* The timing models are written one corner a session, from the ``func`` constraints without
  the port drivers, because a model counts the driver of the clock port into every arc. They
  model ``func`` alone. ``shift`` is timed at the chip from the netlist, the SPEF and the
  ``shift`` constraints.
* The models' setup and hold arcs carry the block's OCV derates, so the chip must not derate
  them again. Their clock-to-output arcs carry none, and the chip's derates apply to them.
* Compared with flat timing of the netlist and SPEF, the models are optimistic by at most
  0.28 ps at SS and 0.20 ps at FF, and pessimistic by at most 14.2 ps at SS and 7.2 ps at FF
  (the first clock to output of ``ahb_hrdata``). The package's Liberty check holds optimism to 5 ps,
  below the 8 ps hold margin to which the block's clock stage repairs, and pessimism to 25 ps, about one hold
  buffer at SS, which is all that it can cost the chip.
* M1 to M6 are blocked over the whole die, so the chip cannot route over the block below M7.

Release 1.3
-----------

Release 1.3 (level ``let_builder_lp``) is release 1.1 with its clocks gated: the same function,
ports, registers, budgets and cycle timing at 850 MHz, with clock gates in front of the ten
macro clock pins, on the register groups that hold still and on the lane stages. The block goes
in the place of release 1.1: the outline, every pin and the reserved M7 tracks are those of
release 1.0, as in release 1.2 (sign-off's frozen check against the routed 1.0 DEF), and the
abstract LEF has release 1.0's outline and 1,827 signal pins. ``make handoff
HANDOFF_LEVEL=let_builder_lp`` builds the package in ``build/handoff-lp``. Figures below are
from that package and from the layout of run lp3.

Inside the outline the layout is new, so every mask changes and a later metal-only change must
start from the 1.3 database. The spare cells keep the grid, kinds and names of section Spare
cells, at the places that the 1.3 placement gave them.

The chip must take again:

==============================  ================================================================
item                            release 1.3 against release 1.1
==============================  ================================================================
GDS, routed DEF, database,      new layout; every mask changes
netlist, SPEF of each corner
timing models at SS, TT, FF     new. Result bus at SS: west setup at most 25.9 ps, hold at most
                                141.6 ps, east clock to output 346.4 to 515.7 ps; at FF: setup
                                at most -24.2 ps, hold at most 104.2 ps, clock to output 200.3
                                to 272.0 ps
SDC of both modes               release 1.1's constraints, written with the port budgets of
                                the new tree
core clock insertion            mean 232.1 ps at SS (221.0 in release 1.1), 174.0 ps at TT
                                (167.7), 142.2 ps at FF (138.5); min to max 219.3 to 241.8 ps
                                at SS
power                           39.25 mW at TT on the workload (64.9), 30.70 mW of it in the
                                macros (51.7), the specification's 27.5 mW allowance included
idle power (estimate)           31.3 mW at TT after reset with both clocks running and every
                                input quiet, 3.8 mW of it Liberty power (release 1.1: 59.2 and
                                31.7 mW); the project's own estimate, not a sign-off figure
static drop                     3.8 mV, 0.54% (12.5 mV, 1.78%), with ideal supplies on the M9
                                pins
scan                            eight chains of 1,085 flops as before, on the same ports; the
                                order along each chain is new, so test patterns must be made
                                again. Every clock gate passes the clock while ``scan_en`` is
                                high
==============================  ================================================================

The chip keeps the block's place, its pin connections, its route guides over the reserved M7
tracks, its supply connection at the M9 straps, the port budgets and the register map. Its
clock tree must balance to the new insertion figures; the block's own skew is 36.2 ps at SS
(run lp3, the project's clock check), with the macro clock pins behind their gates counted.
The block's Liberty power now follows its traffic: by the idle estimate it falls from 11.8 mW
on the workload to 3.8 mW with no traffic, while the allowance of 27.5 mW stays as stated.
Software cannot tell release 1.3 from 1.1 by the register bank, so the chip's version record
must name the release.

Release 1.4
-----------

Release 1.4 (level ``let_builder_compact``) is release 1.3 in a die of 148.788 by 223.182 um
(33,207 um2), 80% of the released 41,510 um2, so the chip's floorplan gains 8,303 um2. Function,
ports, registers, budgets, cycle timing at 850 MHz, the clock gates and the register map are
those of release 1.3. Every pin keeps its edge, its layer and its order along the edge of
release 1.0 (sign-off's frozen check of ``pin_order`` and ``ports`` against the routed 1.0
DEF), while the outline and the pin positions change. ``make handoff
HANDOFF_LEVEL=let_builder_compact`` builds the package in ``build/handoff-compact``. Figures
below are from that package and from the layout of run c3.

==========================  ====================================  ====================================
pin group                   release 1.4                           release 1.0 to 1.3
==========================  ====================================  ====================================
result bus, west and east   y 94.352 to 126.992 um, M4 and M6     y 108.368 to 141.008 um, the same
                            alternating, 1.0's spacing            layers and spacing
north pins, M5              x 0.732 to 147.996 um; moved 8.784    x 0.732 to 165.564 um
                            um west, 55 pins at the ends closed
                            up to two tracks
clock pins, north           x 30.252 um (core) and 47.436 um      x 39.036 and 56.220 um
                            (fabric)
stream pins, south, M5      x 67.788 to 93.228 um, under the      x 58.620 to 84.060 um
                            queue, 1.0's spacing
reserved M7 tracks          465, one in five, first at x 0.144    520
                            um from the west edge
==========================  ====================================  ====================================

The chip must redo the block's slot in its floorplan, the nets to the block's pins (each net
keeps its edge, layer and neighbours, so only lengths and positions change), the route guides on
the reserved M7 tracks over the block, and the supply connection to the block's new straps:

======  =====  =======================================  ==========================================
layer   net    straps                                   place
======  =====  =======================================  ==========================================
M9      VDD    7, 1.6 um wide, 21.6 um apart            first at x 7.772 um, from y 1.071 to 220.329 um
M9      VSS    7, 1.6 um wide, 21.6 um apart            first at x 5.172 um, from y 1.071 to 220.329 um
M8      VDD    21, 0.288 um wide, 10.8 um apart         x 7.772 to 138.972 um, first at y 1.833 um
M8      VSS    21, 0.288 um wide, 10.8 um apart         x 5.172 to 136.372 um, first at y 1.449 um
======  =====  =======================================  ==========================================

The chip must take again:

==============================  ================================================================
item                            release 1.4 against release 1.3
==============================  ================================================================
GDS, routed DEF, database,      new layout in the new outline; every mask changes
netlist, SPEF of each corner
abstract LEF                    148.788 by 223.182 um, 1,827 signal pins and the supply pins,
                                M1 to M6 blocked over the die, the reserved M7 tracks open
timing models at SS, TT, FF     new. Result bus at SS: west setup at most 49.3 ps, hold at most
                                114.1 ps, east clock to output 365.8 to 504.3 ps; at FF: setup
                                at most -15.2 ps, hold at most 94.1 ps, clock to output 206.1
                                to 261.6 ps
SDC of both modes               release 1.3's constraints with the new tree's budgets; the shift
                                SDC holds ``scan_en`` on the scan flops' SE pins, so that
                                OpenSTA times the registers behind clock gates in shift
core clock insertion            mean 221.6 ps at SS (232.1 in release 1.3), 167.4 ps at TT
                                (174.0), 137.5 ps at FF (142.2); min to max 208.9 to 231.8 ps
                                at SS
power                           39.16 mW at TT on the workload (39.25), 30.71 mW of it in the
                                macros, the specification's 27.5 mW allowance included; idle
                                estimate 31.2 mW (3.7 mW Liberty), the project's own figure
static drop                     3.5 mV, 0.50% (3.8 mV, 0.54%), with ideal supplies on the M9
                                pins
scan                            eight chains of 1,085 flops on the same ports, stitched by
                                location in the new placement, so the order along each chain
                                is new and test patterns must be made again
==============================  ================================================================

The chip keeps the function, the registers and the register map, the port budgets, the clocks,
resets and modes, the scan ports and chain lengths, and the test rules of release 1.3. The
block's own skew is 36.8 ps at SS (run c3, the project's clock check), with the macro clock pins
behind their gates counted. Software cannot tell release 1.4 from 1.3 or 1.1 by the register
bank, so the chip's version record must name the release.

Release 1.5
-----------

Release 1.5 (level ``let_builder_eco2``) is release 1.4 with one register more: ``REVISION`` at
0x020, read-only, bits 15:8 the major and 7:0 the minor release number, 0x0105 (interface
manual, sections Registers and REVISION). It was made by a functional ECO on the routed 1.4
database: 35 cells added in free sites beside the register bank and the ``ahb_hrdata`` port
buffers, no start cell moved, removed or resized, and the 63 changed nets routed again on M2 to
M7. The outline, pins, ports, clock tree and the M8 and M9 grid are those of release 1.4
(sign-off's frozen check against the routed 1.4 DEF). ``make handoff
HANDOFF_LEVEL=let_builder_eco2`` builds the package in ``build/handoff-eco2``, with each view
compared with release 1.4's package in ``changes/views_against_1.4.txt``.

Software reads ``REVISION`` once. Zero means release 1.0 to 1.4, whose clearing sequence keeps
its bounded wait, because a 1.0 block does not clear ERRORS. 0x0105 or more means that
CONTROL.clear holds ERRORS at zero, so the wait needs no bound (interface manual, section
Clearing). The value is 16 tie cells, one a bit, each driving one AND-OR leg of the read mux. A
later revision that changes only metal joins a bit's leg to a tie cell of the other kind and
routes the two nets again on M2 to M4, so it needs new masks for M1 to M4 and V1 to V3 only, and
the chip keeps every other mask, the abstract and the pins. Run e3 showed such an edit once
(0x0106), with every layer from V4 up unchanged.

The chip must take again:

==============================  ================================================================
item                            release 1.5 against release 1.4
==============================  ================================================================
GDS, routed DEF, database       new base layers (35 cells) and wiring on M1 to M7 and V1 to V6
                                (``changes/layers.txt``); M8, M9 and their vias unchanged
netlist, SPEF of each corner    new: the added cells and the changed nets
timing models at SS, TT, FF     written anew from the new netlist and parasitics; checked
                                against flat timing (worst optimism 0.99 ps at SS, 0.20 ps at
                                FF, within the 5 ps bound). The read data ``ahb_hrdata[15:0]``
                                passes one more gate
==============================  ================================================================

The abstract LEF equals release 1.4's but for its first line, which names the files it was
made from, and the SDC of both modes and the core clock insertion (mean 221.6 ps at SS) are
those of release 1.4. The workload power (39.16 mW at TT), the static drop (0.50%), the scan
chains and their order are unchanged. The new cells lie on the read path to the ports, so
patterns for their faults must be added to those of release 1.4. The chip keeps
the function, ports, budgets, clocks, resets and modes of release 1.4.

Release 2.0
-----------

Release 2.0 (level ``let_builder_2k``) is the 2,048-node derivative: the function, ports,
budgets, clocks, resets, modes and register map of release 1.5, with a node store of 2,048
nodes in eight ``fakeram7_256x256`` macros, laid out afresh in a die of 211.008 by 316.512 um
(66,787 um2). What software and the tree-build block see is in the interface manual (section
Release 2.0). Every pin keeps its edge, layer and order along the edge of release 1.5
(sign-off's frozen check of ``pin_order`` and ``ports`` against the routed 1.5 layout), while the
outline and the pin positions change. ``make handoff HANDOFF_LEVEL=let_builder_2k`` builds the
package in ``build/handoff-2k``. Figures below are from that package and from the layout of run
d1.

==========================  ====================================  ====================================
pin group                   release 2.0                           release 1.4 and 1.5
==========================  ====================================  ====================================
result bus, west and east   y 141.968 to 174.608 um, M4 and M6    y 94.352 to 126.992 um, the same
                            alternating, 1.0's spacing            layers and spacing
north pins, M5              x 31.836 to 179.100 um, moved 31.104  x 0.732 to 147.996 um
                            um east, 1.0's spacing
clock pins, north           x 61.356 um (core) and 78.540 um      x 30.252 and 47.436 um
                            (fabric)
stream pins, south, M5      x 92.748 to 118.188 um, under the     x 67.788 to 93.228 um
                            queue and the gap between the
                            payload pairs, 1.0's spacing
reserved M7 tracks          659, one in five                      465
==========================  ====================================  ====================================

A node flit carries the node address in bits 20:10, so bit 20, reserved in release 1.x, is the
address's top bit, and a peer that keys on the address must take 11 bits. The tree-build block
must write bit 124 of every internal record, which is child base bit 10 in release 2.0 and
ignored by release 1.x. A tree of at most 1,024 nodes with that bit clear gives
release 1.5's streams, with bit 20 of every flit's node address zero. STATUS carries the loaded
node count in bits 27:16, and ``REVISION`` reads 0x0200, so software tells the capacity from bits
15:8.

The chip must redo the block's slot in its floorplan, the nets to the block's pins (each net
keeps its edge, layer and neighbours), the route guides on the reserved M7 tracks over the block,
and the supply connection to the block's straps: VDD and VSS each have 10 M9 straps (1.6 um wide,
21.6 um apart) and 30 M8 straps (0.288 um wide, 10.8 um apart), whose places the abstract LEF
gives.

The chip must take again:

==============================  ================================================================
item                            release 2.0 against release 1.5
==============================  ================================================================
GDS, routed DEF, database,      new layout in the new outline; every mask changes
netlist, SPEF of each corner
abstract LEF                    211.008 by 316.512 um, 1,827 signal pins and the supply pins,
                                M1 to M6 blocked over the die, the reserved M7 tracks open
macros                          eight ``fakeram7_256x256`` for records and payloads in the
                                place of the eight ``fakeram_256x128``; the queue and stack
                                macros as before. The drop analysis allows 3 mW for each
                                256x256 macro, as for the 256x128
timing models at SS, TT, FF     new. Result bus at SS: west setup at most -45.1 ps, hold at
                                most 191.4 ps, east clock to output 414.6 to 560.1 ps; at FF:
                                setup at most -55.2 ps, hold at most 135.4 ps, clock to output
                                236.9 to 296.4 ps
SDC of both modes               release 1.5's constraints with the new tree's budgets
core clock insertion            mean 277.8 ps at SS (221.6 in release 1.5), 209.4 ps at TT,
                                171.9 ps at FF; min to max 261.7 to 290.8 ps at SS
power                           39.49 mW at TT on the workload (39.16 in release 1.5), the
                                specification's 27.5 mW allowance included; idle estimate
                                31.3 mW (3.8 mW Liberty), the project's own figure
static drop                     0.51% (0.50%), with ideal supplies on the M9 pins
scan                            eight chains of 1,121 and 1,122 flops (1,085 in release 1.5) on
                                the same ports, stitched by location in the new placement, so
                                the order along each chain is new and test patterns must be
                                made again
==============================  ================================================================

The timing models were checked against flat timing of the routed database: the worst optimism
is 0.65 ps at SS and 0.19 ps at FF, within the 5 ps bound. The chip keeps the ports, the port
budgets, the clocks, resets and modes, and the test rules of release 1.5. The block's own skew
is 40.7 ps at SS (run d1, the project's clock check), with the macro clock pins behind their
gates counted.

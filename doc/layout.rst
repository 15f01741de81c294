let_builder layout
==================

The block is laid out flat on ASAP7 by a make flow of four stages: synthesis, floorplan, power
grid and placement. Each stage reads the database of the one before and saves its own under
``build/flow``. A stage is redone only when the content of one of its inputs changes. The
make targets and the tool behind each are listed in *Tools*, section Steps. The figures below
are those of the first full RTL with ``LANES`` = 4.

.. image:: images/placement.png
   :width: 400

The picture is made from the placed DEF by ``make picture``.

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
north. The chains hold 926 or 927 flops. A flop inside a ``u_sync*`` instance is never the last
of a chain. The tie cells that held ``scan_out`` low are removed. Repair then builds the buffer
tree of ``scan_en``, whose port drives two or three buffers.

Placement
---------

Global placement is timing and routability driven at a target density of 0.62, once before and
once after the stitch. Design-rule repair, detailed placement and a placement improvement
follow. Timing is read at SS from the placed database with placement parasitics, ideal clocks,
the scan flops, the clock gates, the derates and the uncertainties of the func constraints.

=============================  ================================
figure                         value
=============================  ================================
cells after synthesis          25,450 (7,412 registers)
placed instances (no taps)     28,213
taps                           5,953
Vt mix of placed instances     RVT 92.3%, LVT 6.2%, SLVT 1.5%
worst setup slack at SS        +0.044 ns
worst hold slack at SS         +0.006 ns (ideal clocks)
slew, load and fanout faults   none
total negative slack           0
=============================  ================================

The worst paths run from ``u_walker.pass_buffer`` to the ``distance`` registers of the lanes
(clamp stage), 27 levels deep with an arrival of 1,055 ps at the worst endpoint
(``g_lane[3].u_lane.distance[46]``). The pass-buffer select reaches 48 loads through two
buffers (133 ps), passes nine levels of box select and compare logic (270 ps), and enters a
ripple of twelve full adders (``FAx1``, 35 to 55 ps each, 580 ps in all) before two more
levels. The paths meet with 44 ps and more to spare before the clock tree and routing, so no
change of the RTL is asked for yet. A box select registered once a pass would take the first
two parts off these paths.

The flow stops with an error when check_setup reports an unconstrained endpoint, when an
object query of the constraints matches nothing, when a macro is off the core, off the row
grid, off track or overlaps another, when a supply pin is left open, when the SLVT share
exceeds 35% or when ``scan_en`` has no buffer tree.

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

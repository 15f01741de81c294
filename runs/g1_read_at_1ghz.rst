g1: release 1.1 at 1,000 ps with the 1.0 flow
=============================================

Run g1 is the read before any change for the 1 GHz level: release 1.1's RTL synthesized with
the core clock at 1,000 ps (``constraints/func_1ghz.sdc``) and laid out by the 1.0 flow as it
stands, with its floorplan script free to size the die. It was made with the inputs of commit
32fe5a9 as::

    make FLOW_DIR=build/ghz-read/flow RTL_FILES="<the files of ghz/design.json>" \
      FUNC_SDC=constraints/func_1ghz.sdc build/ghz-read/flow/final.def

and read with ``make paths`` on its routed design, the platform's extraction at SS and FF. The
run took 2 minutes on 8 threads.

Synthesis met the 1,000 ps clock by its own estimate with 32,749 cells (31,367 at 1,176 ps) and
5,729.5 um2 of cells, scan twins counted (5,584.0). The floorplan script then took the next die
of the macro grid, 167.160 by 250.740 um, against the released 166.352 by 249.528 um, which
the level may not do. Placed timing at SS was +14.0 ps before the clock tree; after the ECO
stage the flow read +29.5 ps setup and +8.9 ps hold. SLVT was 6.6% of the placed instances.

==============================  ===================  ===================  ====================================================
group                           r08 setup SS /       g1 setup SS /        worst path in g1
                                hold FF (ps)         hold FF (ps)
==============================  ===================  ===================  ====================================================
lanes (clamp, square, sum)      +75.7 / +11.7        +50.1 / +11.9        ``u_walker.pass_buffer`` to ``distance[31]`` of lane 1
walker and stack loop           +143.3 / +11.1       +88.2 / +10.8        ``u_pack.head[0]`` to ``u_walker.reserved[4]``
pack                            +149.3 / +7.9        +74.7 / +9.2         ``stream_credit[5]`` to ``u_pack.credit_in[5]``
result bus stages               +268.3 / +10.5       +128.3 / +12.4       ``result_in_data[277]`` to stage 1
input ports                     +135.1 / +12.0       +69.5 / +13.8        ``load_valid`` to ``u_store.write_data[65]``
output ports                    +181.5 / +55.8       +66.3 / +63.6        ``u_pack.stream_data[148]`` to its pin
macro reads                     +476.8 / +186.4      +333.7 / +187.4      record read data into the record register
macro inputs                    +381.9 / +16.6       +263.6 / +13.2       queue address
==============================  ===================  ===================  ====================================================

By arithmetic from r08 alone the lanes, walker loop, pack and input ports would have gone
negative (r08 less 176 ps). In g1 they kept 50 to 89 ps, because synthesis built the cones for
the faster clock: the worst clamp path has no full adder and runs through 25 gates of AND-OR,
OR-AND and majority logic, mostly LVT and SLVT (823 ps from clock pin to D pin), where run r01
found a ripple of twelve ``FAx1``. The plan drawn from this read is in the layout manual
(section Release 1.2): keep the RTL, keep the released outline and pins, and hold two RTL fixes
in reserve.

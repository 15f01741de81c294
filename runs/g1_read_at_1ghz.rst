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
stage the flow read +29.5 ps setup and +8.9 ps hold. SLVT was 6.6% of the placed instances after placement and 5.1% (2,153 of 42,208) in the
routed design, by the SLVT check's count by unit:

=======================  ======================  ======================
unit                     r08                     g1
=======================  ======================  ======================
lanes                    428 of 15,494 (2.8%)    801 of 16,877 (4.7%)
pack                     171 of 8,962 (1.9%)     167 of 8,888 (1.9%)
intake                   54 of 3,837 (1.4%)      137 of 3,657 (3.7%)
result pipe              10 of 3,801 (0.3%)      9 of 3,650 (0.2%)
store                    202 of 3,196 (6.3%)     145 of 3,044 (4.8%)
walker                   47 of 1,886 (2.5%)      81 of 1,894 (4.3%)
status                   110 of 1,045 (10.5%)    125 of 1,011 (12.4%)
registers                9 of 745 (1.2%)         0 of 738 (0.0%)
output port drivers      816 of 817 (99.9%)      683 of 817 (83.6%)
clock tree, spare cells  0 of 906                0 of 931
other cells              15 of 743               5 of 701
=======================  ======================  ======================

Power and static drop were not measured for g1: it had no sign-off run, since its die lies
outside the released outline. Run g2 gives them for the level.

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

g2: release 1.2 at 1,000 ps in the released outline
===================================================

Run g2 is the level ``let_builder_1ghz`` as built by ``make ghz-gds`` from the inputs of commit
32fe5a9: run g1 with the one change of the plan, the floorplan in the released die (166.352 by
249.528 um) and core width (163.836 um), with every signal pin's layer and box copied from the
routed 1.0 DEF. The RTL is release 1.1's; the patch series ``ghz/rtl`` is empty. The flow took
2 minutes 28 seconds on 8 threads. All 1,827 signal pins were copied, and the cells fill 46.36%
of the core at the floorplan. Placed timing at SS, with scan flops, clock gates, OCV and
uncertainty in, was +3.9 ps before the clock tree; the flow read +46.6 ps setup and +9.3 ps hold
after the ECO stage.

The whole sign-off with ``--record`` (12 min 20 s) ended::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS let_builder_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In that run the seven bench runs that cross clocks asked for 0.997 ns, which the bench applied
as 0.998 ns; they now ask for 0.998 ns, and ``--only lock,design,bench`` passed 16 of 16 at
commit f72cb59. The own checks (``make ghz-checks``) passed on the routed database.

Worst path of each group at 1,000 ps, from ``make ghz-paths`` (platform extraction; the
sign-off's own extraction gave +50.3 ps at ``load_valid`` to ``write_data[67]``), beside r08:

============================  ================  ================  ===================================================
group                         r08 setup SS /    g2 setup SS /     what limits it in g2
                              hold FF (ps)      hold FF (ps)
============================  ================  ================  ===================================================
lanes (clamp, square, sum)    +75.7 / +11.7     +65.7 / +11.4     the sum stage's 35-bit sign add into ``open``:
                                                                  logic depth
walker and stack loop         +143.3 / +11.1    +71.3 / +12.2     pack's result-buffer head into the reservation sum:
                                                                  logic depth
pack                          +149.3 / +7.9     +54.5 / +12.1     ``stream_credit[0]`` into ``credit_in[0]``: port
                                                                  budget (650 ps) and the wire from the south pin
result bus stages             +268.3 / +10.5    +118.6 / +11.1    ``result_in_data[149]`` into stage 1: budget
input ports                   +135.1 / +12.0    +54.5 / +12.7     as pack, then ``load_valid`` into the 256
                                                                  write-data enables: budget and fan-out
output ports                  +181.5 / +55.8    +89.4 / +63.3     stream output registers to their pins: budget and
                                                                  clock insertion
macro reads                   +476.8 / +186.4   +363.5 / +185.3   record read data into the record register
macro inputs                  +381.9 / +16.6    +261.0 / +11.5    queue address; for hold the record write data
============================  ================  ================  ===================================================

Sign-off and own-check figures, release 1.0 (r08) beside:

=======================================  ===========================  ===========================
figure                                   r08 (1,176 ps)               g2 (1,000 ps)
=======================================  ===========================  ===========================
setup slack, func, SS / TT / FF          +73.5 / +267.9 / +329.8 ps   +50.3 / +140.4 / +187.8 ps
hold slack, FF / TT / SS                 +7.6 / +14.8 / +23.3 ps      +8.9 / +16.3 / +25.5 ps
setup slack, shift, SS                   +7.73 ns                     +7.73 ns
clock latency and skew (sign-off, SS)    213 / 28.9 ps                208 / 22.0 ps
skew and insertion, own check, SS        34.6 / 221.7 ps              35.7 / 215.8 ps
skew and insertion, own check, TT        32.3 / 170.4 ps              27.8 / 162.4 ps
skew and insertion, own check, FF        31.6 / 142.5 ps              24.8 / 134.0 ps
cells at synthesis (sign-off count)      31,367                       32,739
placed cells (sign-off)                  41,422                       42,136
utilization (sign-off)                   47.4%                        47.6%
Vt of placed instances, R / L / SL       87.3 / 8.2 / 4.5%            83.3 / 12.7 / 4.0%
power (TT, workload)                     64.9 mW, 51.7 in macros      76.7 mW, 61.2 in macros
static drop                              12.5 mV, 1.78%               14.7 mV, 2.10%
router violations, DRC                   0, 0                         0, 0
rules (a), (b), (c)                      pass                         pass
scan chains                              8 of 1,085 flops             8 of 1,085 flops
bench figures: descent, stall, gap       7, 0, 1                      7, 0, 1
workload cycles                          3,618                        3,655
mutants, all / control                   29 of 30 / 18 of 20          29 of 30 / 18 of 20
coverage, lines / branches               100% / 99.4%                 100% / 99.4%
equivalence of placed and final          placed: equivalent           both equivalent to the 1.2
netlists with the RTL                                                 RTL
=======================================  ===========================  ===========================

The workload run counts 37 core cycles more at 1,000 ps and the three throughput figures are
unchanged. The difference was not traced; the fabric clock keeps its 2 ns, so any part of the
run that waits on the register bank takes more core cycles. The drop is 14.7 mV at the stack macro, with the macros' power scaled to 1 GHz
in the specification's limits.

SLVT share by unit from ``make ghz-checks`` (registers by name, other cells by the nearest named
cell that they drive; r08 beside, from the same script on its DEF):

=======================  ======================  ======================
unit                     r08                     g2
=======================  ======================  ======================
lanes                    428 of 15,494 (2.8%)    562 of 16,612 (3.4%)
pack                     171 of 8,962 (1.9%)     160 of 8,866 (1.8%)
intake                   54 of 3,837 (1.4%)      168 of 3,772 (4.5%)
result pipe              10 of 3,801 (0.3%)      11 of 3,743 (0.3%)
store                    202 of 3,196 (6.3%)     107 of 3,100 (3.5%)
walker                   47 of 1,886 (2.5%)      72 of 1,876 (3.8%)
status                   110 of 1,045 (10.5%)    85 of 1,007 (8.4%)
registers                9 of 745 (1.2%)         0 of 743 (0.0%)
output port drivers      816 of 817 (99.9%)      499 of 817 (61.1%)
clock tree, spare cells  0 of 906                0 of 909
other cells              15 of 743               5 of 701
all                      1,862 of 41,432 (4.5%)  1,669 of 42,146 (4.0%)
=======================  ======================  ======================

The share stays far under the plan's ceiling of 10% and the limit of 35%.

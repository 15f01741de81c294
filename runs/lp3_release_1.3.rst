lp3: release 1.3 with the clocks gated
======================================

Run lp3 is the level ``let_builder_lp`` as built by ``make lp-gds`` from the inputs of commit
54562d3: lp2 with the clock stage's buffer move set for the level. The flow took about 2
minutes on 8 threads. Placed timing at SS was +29.2 ps before the clock tree; after the ECO
stage the flow read +44.1 ps setup and +11.2 ps hold. Global routing left 11 gcell edges over
the 25% reserve by one track, none over capacity, and detailed routing ended with no violation.

The whole sign-off with ``--record`` (22 min 27 s, with the own checks running beside it)
ended::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS let_builder_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power
-----

Workload power at TT is 39.25 mW against the goal of 45 mW and release 1.1's 64.90 mW (39.5%
less), the allowance of 27.5 mW included. The sign-off's instance table, summed by group with
``scripts/power_groups.py`` (Liberty power only, without the allowance), beside release 1.1's
(the sign-off power check of the routed 1.1 layout, run on this machine in the same way):

=============================  =========  =========  ===================================
group                          1.1, mW    1.3, mW    gate and duty on the workload
=============================  =========  =========  ===================================
record and payload bank 0      4.863      2.042      ``record_enable[0]`` 38.8%,
                                                     ``payload_enable[0]`` 38.9%
record and payload banks 1-3   14.502     0.774      never enabled (trees under 256 nodes)
peer queue                     2.418      0.212      ``write | read``, 2.8%
stack                          2.417      0.170      ``memory_enable``, 1.8%
store load                     0.312      0.092      ``load_accept``, 17.3%
store record register          0.147      0.053      ``record_read_valid``, 21.6%
pack result entries            1.659      0.030      commit into the entry, 1.0% each
pack stream output             0.286      0.157      ``queue_valid | bypass``, 49.2%
stack top, depth, valid        0.027      0.002      4.1%
status snapshot                0.149      0.012      7.3%
counters and ERRORS            0.138      0.026      2.1%, 21.6%, 49.3%, 0.1%
bank copies (fabric)           0.089      0.012      12.5% of fabric cycles
lane distance, squares, sums   1.842      0.588      walker ``valid[3]`` to ``valid[5]``,
                                                     about 21%
walker node pipeline           0.585      0.583      ungated
pack path registers and flit   0.522      0.523      ungated
result pipe, intake beats      1.348      1.331      gated since release 1.0
other registers                0.359      0.348      ungated
clock gates                    0.058      0.170      47 and 101 cells, spares included
clock tree buffers             2.745      1.621      317 and 460 cells
other cells                    2.932      3.002
total, Liberty                 37.395     11.751     with the allowance: 64.90 and 39.25
=============================  =========  =========  ===================================

The ten macros keep 1.29 mW of leakage between them, and their clock energy now follows
the duty. What holds the figure up is the allowance (27.5 mW, 70% of it), then the two bank 0
macros (2.0 mW), the combinational logic (3.0 mW), the clock tree (1.6 mW), and the ungated
walker pipeline, pack path and result pipe (2.5 mW together).

Idle power, the project's own estimate (``make lp-idle``): the final netlist simulated for
1,000 quiet core cycles after reset, both clocks running, and the timing tool's power report on
that activity with the parasitics of the platform's extraction at TT. Release 1.1: 31.7 mW of
Liberty power (macros 24.2, sequential 5.0, clock 2.5), 59.2 mW with the allowance. Release 1.3:
3.8 mW (macros 1.3, sequential 1.2, clock 1.3), 31.3 mW with the allowance. Every pin was
annotated in both runs. It is an estimate, made with the platform's stock TT Liberty, and no
limit applies to it.

Timing by group
---------------

Worst path of each group from ``make lp-paths`` (platform extraction; the sign-off's own gave
+57.9 ps setup and +10.6 ps hold), beside release 1.0's layout (r08), which 1.1 keeps:

============================  ================  ================  ===========================================
group                         r08 setup SS /    lp3 setup SS /    what limits it in lp3
                              hold FF (ps)      hold FF (ps)
============================  ================  ================  ===========================================
lanes (clamp, square, sum)    +75.7 / +11.7     +63.0 / +13.7     ``pass_buffer`` into the clamp of
                                                                  ``distance``: logic depth and the select's
                                                                  fan-out
walker and stack loop         +143.3 / +11.1    +139.8 / +12.5    pack's result-buffer head into the
                                                                  reservation sum
pack                          +149.3 / +7.9     +94.8 / +10.9     ``core_rst_n`` into ``credit_in``: the port
                                                                  budget
result bus stages             +268.3 / +10.5    +180.0 / +11.6    ``core_rst_n`` into the stage-1 valid
input ports                   +135.1 / +12.0    +94.8 / +11.6     as pack
output ports                  +181.5 / +55.8    +198.7 / +58.8    stream output registers to their pins
macro reads                   +476.8 / +186.4   +480.7 / +186.8   record read data into the record register
macro inputs                  +381.9 / +16.6    +386.4 / +16.9    queue address; for hold the stack's write
                                                                  data
clock gate enables            not read          +159.5 / +44.2    ``pass_valid`` into an intake gate; every
                                                                  new gate's enable, the queue's included,
                                                                  has more
============================  ================  ================  ===========================================

In shift, OpenSTA passes no clock edge through a gate whose test enable is held at 1, so the
flow and ``make lp-paths`` leave the registers behind gates untimed in that mode, and the shift
rows of the paths read show only the ungated registers and the gates' enables. The sign-off
times them: shift setup +7.70 ns at SS and hold +10.6 ps at FF, in its slack check.

Sign-off and own checks
-----------------------

=======================================  ===========================  ===========================
figure                                   release 1.1 (e1)             lp3
=======================================  ===========================  ===========================
setup slack, func, SS / TT / FF          +73.5 / +267.9 / +329.8 ps   +57.9 / +235.4 / +311.7 ps
hold slack, FF / TT / SS                 +7.6 / +14.8 / +23.3 ps      +10.6 / +21.3 / +34.9 ps
setup slack, shift, SS                   +7.74 ns                     +7.70 ns
clock latency and skew (sign-off, SS)    213 / 28.9 ps                224 / 22.2 ps
skew and insertion, own check, SS        34.6 / 221.7 ps              36.2 / 230.9 ps
skew and insertion, own check, TT        32.3 / 170.4 ps              28.3 / 173.8 ps
skew and insertion, own check, FF        31.6 / 142.5 ps              25.9 / 143.8 ps
static drop (sign-off)                   1.78% (12.5 mV)              0.54% (3.8 mV)
power on the workload at TT              64.9 mW                      39.25 mW
cells at synthesis (sign-off count)      31,313                       31,263
placed cells (sign-off)                  41,422                       43,018
SLVT share (own check)                   4.5%                         1.8%
rule check (a), (b), (c)                 PASS                         0 misses of 137 nets, 0 of
                                                                      15,808 padded cells, 520
                                                                      tracks free
scan shift                               8 x 1,085                    8 x 1,085, PASS
four-state check                         PASS                         PASS, with the gates in
floorplan check                          PASS                         PASS (46.00% at the
                                                                      floorplan)
equivalence with the level's RTL         EQUIVALENT (ECO netlist)     placed and final netlists
                                                                      EQUIVALENT
bench                                    16 of 16                     16 of 16, 3,618 cycles,
                                                                      descent 7, stalls 0, gap 1
mutants                                  29 of 30, 18 of 20           28 of 30, 18 of 20
coverage, lines and branches             100%, 99.4%                  100%, 95.3%
=======================================  ===========================  ===========================

The macro clock pins are sinks of the core tree behind their gates: the latest core sink at TT
and at FF is ``u_store.g_bank[0].u_payload.u_macro/clk`` (173.8 and 143.8 ps), and every sink,
macro pins included, stays within the 80 ps skew and 350 ps insertion limits at each corner. The gate
checker (``make check-gates``) passed all twelve bench runs, with every check reached, and
failed as it must on a gate forced open and on the three gate enables that the mutant check
left stuck open.

The uncovered branches are the else arms of the load conditions kept in the next state of
gated registers (``if (write)`` of a result entry, ``if (record_read_valid)`` and five more):
behind the gate the condition is always true when the registers are clocked, so those arms
cannot be reached. The four survivors of the mutant check are listed in the design review
(release 1.3 survivors).

Not run on lp3: the equivalence against the 1.1 RTL (it cannot be decided at the macros, record
lp1).

r08: clock pin access mended by ECO
===================================

The three misses of r07 lay beside cells whose input pin starts at the cell's west edge. A third
session of the ECO stage now finds each clock wire on M2 to M4 that lies off every cell of its
net, moves the nearest cell two sites towards it, holds it firm while its neighbours are
legalized, and routes the nets of the moved cells again. On the layout of commit 82096d5 one
round moved the three buffers and rerouted 17 nets, and the second round found nothing::

    eco pins, round 1: 3 clock cells with wire off their footprint: clkbuf_leaf_0__10003_ clkbuf_leaf_128_core_clk clkbuf_leaf_142_core_clk
    eco pins: 17 nets rerouted
    eco pins, round 2: 0 clock cells with wire off their footprint:

The whole sign-off (``make signoff`` with ``--record``, 13.5 minutes with the own checks) ended::

    PASS  slack        36 of 36 items passed, 93 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS let_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the rule check::

    (a) wires in pin-access stubs on M1 to M4: 972, the longest stub 0.354 um of wire
    (a) misses: 0, PASS
    (b) sides closer than one site (0.054 um): 0, PASS
    (c) PASS
    rules failed: 0 of 3, report in build/checks/rules.rpt

===============================  ======================================================
figure                           r08
===============================  ======================================================
setup slack, func                +73.5 ps at SS, +267.9 ps at TT, +329.8 ps at FF
hold slack, func and shift       +23.3 ps at SS, +14.8 ps at TT, +7.6 ps at FF
setup slack, shift               +7.73 ns at SS
clock latency, skew, slew        213 ps, 28.9 ps, 37.8 ps (sign-off, core registers)
skew and insertion, own check    34.6 ps and 221.7 ps at SS, 31.6 ps and 142.5 ps at FF
router violations, DRC           0, 0
static drop                      12.49 mV (1.78%)
power                            64.9 mW, 51.7 mW of it in the macros (estimate)
placed cells                     41,422, of them 482 spare cells and 107 tie cells
SLVT share                       4.5%
mutants caught                   29 of 30, 18 of 20 in control logic
coverage                         100% of lines, 99.4% of branches
edges over the reserve           2, by one track, none over capacity
===============================  ======================================================

The two edges over the routing reserve straddle the queue macro's west edge (x 66.12 to
66.69 um, y 33.1 and 38.2 um), where each M4 pin of the macro takes its own track: capacity 6
after the reserve, 7 used. They carry M4 pin wires of the block only and no M7 track, and the
detailed router left no violation there.

The constraints then gained a comment beside the fakeram derate (commit f8ce660). That
changed the synthesis inputs, and the rebuild from synthesis gave a ``final.def`` equal to this
run's but for its date line.

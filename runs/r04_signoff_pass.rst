r04: port buffers, shift hold and padding
=========================================

The layout of commit 42d9aa7 adds port buffers at placement, the shift-mode hold session of the
ECO stage and the padding in every placing session. The flow from synthesis to the hand-off
views took 82 s on 8 threads. The whole sign-off was run twice on it, first with ``--record``
(which wrote ``runs/signoff.csv``) and then at commit afd6612 without, which ended::

    PASS  slack        37 of 37 items passed
    PASS  electrical   14 of 14 items passed
    PASS  drc          3 of 3 items passed
            note: 48186 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS let_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===============================  ======================================================
figure                           value
===============================  ======================================================
setup slack, func                +79.8 ps at SS, +257.4 ps at TT, +328.0 ps at FF
hold slack, func and shift       +23.1 ps at SS, +15.3 ps at TT, +7.9 ps at FF
setup slack, shift               +7.69 ns at SS
clock latency, skew, slew        203 ps, 22.1 ps, 34.3 ps (sign-off, core registers)
router violations, DRC           0, 0
static drop                      12.53 mV (1.79%)
power                            65.2 mW, 51.7 mW of it in the macros (estimate)
placed cells                     41,182
utilization                      47.3%
mutants caught                   29 of 30, 18 of 20 in control logic
coverage                         100% of lines, 99.4% of branches
===============================  ======================================================

The own checks on ``build/flow/final.def`` (``make checks``):

::

    SS skew: 41.0 ps, limit 80 ps, PASS
    SS insertion: 154.0 ps, limit 350 ps, PASS
    PASS: SLVT share 4.5% is at most 35%
    (a) misses: 34, FAIL
    (b) sides closer than one site (0.054 um): 0, PASS
    (c) M7 shapes: 165656, on reserved tracks: 0
    SCAN PASS
    XCHECK PASS

Rule (a) fails: 34 wire pieces of the 60 clock nets above the leaf level lie on M2 to M4 (those
nets had 51 um on M2 to M4 in all, stubs into pins included). They are pin access at trunk buffers longer than the check's 0.5 um stub, and the links
from a clock gate to the root buffer of the tree below it, which lie within one routing cell and
so get no global route on M5 to M7. It stays open in ``signoff/pending``.

The clock check ran on parasitics estimated from placement. Given the ECO's SPEF, the timer
crashed (signal 11) in the arrival query, so no extracted figure came from the own check in
this run (record r05 has the mend). The
sign-off command's clocks check, on extracted parasitics, gives the latency and skew above.

Not run: the faults check (no ``[[fault]]`` is listed), the release bars.

e1: release 1.1 as a metal-only ECO
===================================

Run e1 is the release 1.1 change, CONTROL.clear holding ERRORS at zero, made by
``flow/eco1.tcl`` on the routed database of release 1.0 (run r08). The RTL change is one term
in the status unit (``eco/rtl.patch``), the bench gains the ``clear_errors`` run
(``eco/tb.patch``), and the level has its own sign-off configuration,
``signoff/let_builder_eco1.toml``, with the same limits and a frozen table.

Each ERRORS flop's next state is gated with a spare ``NAND2x1`` and ``INVx2`` from the nearest
group that has both free. In the first version the six NAND gates took the inverted clear
straight from the clear flop's ``QN``. Sign-off's electrical check failed it::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst spare_014_nand2x1/B 0.3688 ns (at most 0.32)

The net ran up to 73 um from a weak ``SDFHx1`` output. Two spare ``BUFx2`` cells next to the
clear flop, one for the five flops to its north and one for the flop to its south, mended it
(14 spare cells in all). A fresh review then asked whether routing the changed nets again
touched other layers. The layer comparison had counted vias on their cut layer only; counted
on both metals, it shows M1 changed by the enclosures of V1 vias at pins, and nothing above
M4. The changed nets are held to M2 to M4, and the frozen table holds every layer from V4 up.

The first whole sign-off of the level failed equiv (the six ERRORS registers) and gatesim on
the synthesized netlist, because the failing equivalence target had resynthesized
``build/eco1/synth.v`` from the 1.0 RTL. That target now swaps only the reference. The run at
commit ebaa1a1 (``--record``, 8 min 48 s) ended::

    PASS  frozen       17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS let_builder_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================  ===================  ===================
figure                                    r08 (release 1.0)    e1 (release 1.1)
========================================  ===================  ===================
setup slack, func, SS / TT / FF           +73.5 / +267.9 /     +73.5 / +268.3 /
                                          +329.8 ps            +329.8 ps
hold slack, FF / SS                       +7.6 / +23.3 ps      +7.6 / +23.3 ps
setup slack, shift, SS                    +7.73 ns             +7.74 ns
clock latency and skew (sign-off)         213 / 28.9 ps        213 / 28.9 ps
static drop                               1.78%                1.78%
power                                     64.9 mW              64.9 mW
cells added, removed, moved, resized      (none)               0, 0, 0, 0
nets with new wiring                      (none)               28
spare cells used                          0                    14
router violations                         0                    0
========================================  ===================  ===================

Slack through the changed paths, by the flow's extraction, is in the layout manual (section
Release 1.1 change): the worst is +369.9 ps setup at ``errors[5]`` and +38.1 ps hold at FF
through the clear flop's output, against +423.5 ps and +27.2 ps in 1.0. The own checks on the
ECO's database gave the figures of r08: skew 34.6, 32.3 and 31.6 ps and insertion 221.7, 170.4
and 142.5 ps at SS, TT and FF, SLVT 4.5%, rules (a), (b) and (c) passed, and the ECO netlist was
proved equal to the patched RTL, and not to the 1.0 RTL.

Not checked here: the hazard between the hold and clear synchronizers (simulation never
resolves them apart) and the other loose rows listed in the design review.

lp1: the first layout of release 1.3
====================================

Run lp1 is the first layout of level ``let_builder_lp``, built by ``make lp-gds`` from the
inputs of commit e2f0ee7: release 1.1's RTL with the 54 clock gates of the patch series
``lp/rtl``, in the released die, core width and pins. The activity of release 1.1 was measured
first (``make lp-duty`` on the RTL, and the sign-off power check of the routed 1.1 layout with
``--only power,ir``, 64.9 mW at TT, 1.78% drop), and the plan written into the specification
before the change (commit e0bbc2d). The locked bench passed 16 of 16 on the 1.3 RTL with release
1.1's workload figures (3,618 cycles, descent 7, stalls 0, gap 1).

Synthesis gave 31,273 cells with 74 clock gates of the design (21 ``ICGx2``, 53 ``ICGx4``).
Placed timing at SS was -14.5 ps at ``g_lane[5].u_lane.distance[46]``, within 5% of the
period. After the ECO stage the flow read +38.3 ps setup and +7.8 ps hold; global routing left
11 gcell edges over the 25% reserve by one track, none over capacity. The whole sign-off (21 min,
with other runs beside it) ended::

    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL let_builder_lp (not signed off): 28 passed; failed: rtl, record

Power on the workload at TT was 39.17 mW (64.9 in release 1.1), setup +48.5 ps and hold +7.1 ps,
and the drop 0.44% (3.1 mV). The mutant check passed at its bar (26 of 30, 14 of 20 in
control) and coverage reached 100% of lines and 95.3% of branches.

Cause of the rtl error: the result entries were written into pack's arrays from sixteen
blocks, one for each entry's gated clock. The sign-off's reader then kept the arrays as a
memory cell, which no Liberty file or macro holds. Fix: each entry's fields are registers of
its own gate block, and the arrays are wired from them (commit 28f8341). The record error
only says that the level had no row in ``runs/signoff.csv`` yet.

Not run on lp1: the own checks. The equivalence of the lp1 netlist with the 1.1 RTL, gates
taken as enables (``make lp-equiv-eco1``), ended NOT-EQUIVALENT at the clock pin of
``u_store.g_bank[2].u_payload.u_macro``: the tool compares a macro as a box at its pins, and a
gated clock pin differs from the free one in every cycle without an access, whatever the
macro then does. Naming the macro clock pins as box controls gave the same answer. The
proof against release 1.1 is therefore not available for the macros, and the stated
difference of the lane stages was never reached.

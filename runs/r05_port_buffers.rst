r05: no port buffer beside a single flop
========================================

Run r04 left 53 gcell edges over the 25% routing reserve, by one track each. The congestion
report placed most of them at the east edge of the stage 1 region (x of about 21 um), among the
result-bus input nets and their port buffers, and the rest at the stream pins and at macro pin
edges. Each result-bus input drives one stage 1 flop in a region next to its pin, so its buffer
added a cell and a wire beside that flop and nothing else. The placement stage now leaves a
port unbuffered when its only other pin is a flop (519 ports: the 513 result-bus inputs and the
six credit inputs), and buffers every other port.

=============================  ==========================  ==========================
figure                         r04                         r05
=============================  ==========================  ==========================
edges over the reserve         53                          12
edges over capacity            0                           0
placed cells                   41,182                      41,920
setup, func, SS                +79.8 ps                    +87.5 ps
hold, func and shift, FF       +7.9 ps                     +7.8 ps
IR drop                        1.79%                       1.79%
rule (a) misses                34                          30
sign-off                       PASS                        PASS
=============================  ==========================  ==========================

The whole sign-off (``make signoff``, commit 5621e52) ended::

    PASS  electrical   14 of 14 items passed
    PASS  slack        37 of 37 items passed
    PASS  routing      6 of 6 items passed
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS let_builder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks after it::

    SS skew: 35.2 ps, limit 80 ps, PASS
    SS insertion: 148.8 ps, limit 350 ps, PASS
    PASS: SLVT share 4.4% is at most 35%
    (a) misses: 30, FAIL
    (b) sides closer than one site (0.054 um): 0, PASS
    (c) PASS
    SCAN PASS
    XCHECK PASS

The twelve edges left lie at the west edge of the stream output strip and at the M4 pin edges
of the queue macro and of a payload macro. The ECO's func session added hold buffers (hold
+1.6 ps after routing, +8.0 ps after) and rerouted 1,338 nets, and the shift session repaired
the crossings' hold from -48.2 ps and rerouted 163 nets. The figures of ``runs/signoff.csv`` are
those of r04, and the record check finds r05 within its 2%.

The head of the rule-check report (``build/checks/rules.rpt``) with the first misses::

    rule (a): clock nets above the leaf level route on M5 to M7
      A leaf net drives at least one clock pin of a register, macro or clock gate. Every other net of the
      core_clk and fabric_clk networks, from the port through buffers, inverters and clock gates,
      is above the leaf level. Leaf nets are not judged. A wire of a net above the leaf level on
      M8 or M9 is a miss. A wire on M1 to M4 is a miss unless it is a stub: at most 0.5 um long
      and touching a pin of that net. Vias are not judged.
    (a) clock nets: 336, 285 leaf nets, 51 above the leaf level
      miss: clknet_2_0__f_core_clk M4 (67317 111552) (68568 111576)
      miss: clknet_2_0__f_core_clk M4 (64185 23136) (65160 23160)
      miss: _09998_ M2 (80640 170010) (81266 170028)
      miss: _10002_ M3 (75240 182485) (75258 183384)

Of the 30 misses, 24 are pieces of 0.35 um or less beside the via stacks that reach buffer pins,
four are the links of 0.6 to 0.9 um from a clock gate's output to the root buffer of its tree,
which the tree builder puts next to the gate, and two are M4 pieces of 1.0 and 1.3 um on a
trunk net at its buffers' pins.

The clock check above ran on parasitics estimated from placement, because the timer crashed
(signal 11) when it queried arrivals after reading a SPEF. The check now builds the timer's
graph with a timing report before the query, and ``make check-clock`` extracts the routed DEF
first. On the same layout it then gives, with extracted parasitics::

    SS skew: 40.3 ps, limit 80 ps, PASS
    SS insertion: 218.1 ps, limit 350 ps, PASS
    TT skew: 32.4 ps, limit 80 ps, PASS
    TT insertion: 166.7 ps, limit 350 ps, PASS
    FF skew: 29.4 ps, limit 80 ps, PASS
    FF insertion: 137.5 ps, limit 350 ps, PASS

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

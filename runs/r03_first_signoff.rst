r03: first whole sign-off
=========================

The first run from the placed design to GDS, at ``LANES`` = 6, took the clock tree, routing, the
ECO stage and the GDS merge, and then the whole sign-off command (19 minutes). It ended with
SIGNOFF FAIL: 25 checks passed, and structure, slack, electrical and record failed.

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 283 ports meet logic with no buffer or pad between: ahb_haddr[10], ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.052761 ns (at least 0), u_regs.request$_DFFE_PP_/QN to
            u_sync_request.stage1$_DFF_P_/D; 3 of 18739 endpoints miss, by 0.1038 ns in all

Causes and fixes:

* Hold in ``shift``. The func constraints bound the crossings between core and fabric with a
  maximum delay and cut their hold checks, and the flow repaired hold under func alone. In shift
  both trees run from the tester clock, so the paths from the register bank into the first
  stages of the fabric-to-core synchronizers are timed for hold. The ECO stage now runs a second
  session under the shift constraints that repairs hold only.
* Port buffers. No stage put buffers on the ports. Placement now buffers every input and output.
* Structure. ``ahb_hresp`` is a constant output by design (always OKAY) and needed an allow
  entry, and an allow entry for ``scan_in`` matched nothing once the chains were stitched.
* Record. ``runs/signoff.csv`` did not exist yet.

A reading of the layout after this run also found that the placement padding was set only in
the floorplan session. The placers keep padding outside the database, so the placement and
later sessions had none, and the rule check found 13,545 sides closer than one site on the
routed design. Every session that places cells now sets it.

=============================  ===================  ===================
figure                         r03                  r04
=============================  ===================  ===================
setup, func, SS                +90.0 ps             +79.8 ps
hold, func, FF                 +2.8 ps              +7.9 ps
hold, shift, SS                -52.8 ps             +23.1 ps
ports without a buffer         283                  0
sides closer than one site     13,545               0
placed cells                   39,707               41,182
IR drop                        1.78%                1.79%
=============================  ===================  ===================

==========================
r04: first whole sign-off
==========================

The sign-off command ran every check on the routed layout of r03 in both
modes and at all three corners. Placement, grid, routing, DRC, LVS, IR,
power, slack, clocks, electrical, constraints and exceptions passed.

::

    setup_slack_func_SS_ns 0.017583    hold_slack_func_FF_ns 0.008346
    clock_latency_ns 0.192             clock_skew_ns 0.012
    ir_drop_pct 0.648                  power_mw 67.6
    drc_violations 0                   router_violations 0

The failing checks, their cause and the fix are listed below.

================  ==========================================  ==========================================
Check             Cause                                       Fix
================  ==========================================  ==========================================
structure         apb_prdata[31] constant, apb_paddr[1:0]     allowed with reasons: no register has
                  and apb_pwdata[31] unread                   bit 31, accesses are word aligned
crossings         734 APB handshake crossings not listed      synchroniser and qualified entries for
                                                              the request, acknowledge and fence
mutants, gatesim  the bench in use expected 960 beats with    the bench was mid-change; the settled
                  both sinks stalled                          bench expects 480 (two rings of 5 groups)
record            no runs/signoff.csv                         a recorded run once the rest passes
================  ==========================================  ==========================================

The IR figure of this run fed the grid over all M7 pins. The next run feeds
it at the 200 crossings with the modem's M8 straps, 16.2 um apart per net.

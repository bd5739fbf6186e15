=================================
r27: recorded sign-off of 1.3
=================================

``make signoff-run-1.3 THREADS=12 SIGNOFF_FLAGS=--record`` ran on commit
6a061c8, in a checkout whose 1.3 build held layout e: the flow of run d
(r26) with the ECO stage that sizes up the drivers of nets over the slew
limit. The sign-off command ended **SIGNOFF PASS** on itria_ce-1.3 with 30
checks passed; frozen, antenna and levels do not apply, and the record
check wrote its 14 figures to ``runs/signoff.csv``. The power figure rests
on the typical-only memory models and is an estimate.

Slew at the ECO stage
=====================

The sign-off of layout d (commit 364f38a) failed its electrical check on
one net: a BUFx2 that drives the test enable of 20 clock gates in the
output stage, three buffers and a gate over about 200 um of wire, 18 pins at up
to 331.9 ps against 320 ps at SS. The router's timer read the same
extracted net at 124 ps, so the flow had no reason to repair it. The ECO
stage of 1.3 now times the routed netlist with the sign-off parasitics in
the sign-off timer (``flow/slew_drivers.tcl``), and gives every listed
driver twice its drive. On layout d it listed one driver and made a BUFx4
of it, which the timer puts at 213.7 ps, and rerouted two nets. Timing at
the ECO stage stayed at +19.8 ps setup and +8.0 ps hold.

Results
=======

The timing of the sign-off command is listed below, worst slack in ps.

=====  ======  ======  =====  =====
Mode   Corner  Setup   Hold   Limit
=====  ======  ======  =====  =====
func   SS      +26.1   +23.9  setup and hold >= 0
func   TT      +139.6  +14.5
func   FF      +185.4  +8.0   hold >= +6 at FF
shift  SS      +158.3  +23.9
shift  TT      +334.8  +14.5
shift  FF      +433.8  +8.0   hold >= +6 at FF
=====  ======  ======  =====  =====

The other figures are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Power on the workload, TT, as reported  57.66 mW (goal 60.0)
Instance power                          32.36 mW (``make power-table-1.3``)
IR drop, fed at the M8 crossings        0.76% VDD, 0.70% VSS (limit 3%)
Port register skew, clk at SS           13.8 ps around a mean of 236 ps
Cells                                   43,224 synthesised, 8,370.7 um2 placed
Wire                                    401,524 um
Symbol cycles                           17,206
Coverage                                99.8% of lines, 98.8% of branches
Mutants                                 27 of 30 all, 20 of 20 control
DRC, LVS                                0, pass
======================================  ==========================================

Classes at the end
==================

The eight classes of the 1.2 block that failed at 739.8 ps (r25) are
listed below with what each became, taken from the endpoints within 40 ps
of failing (``make path-classes-1.3 CLASS_SLACK=40``, 82 endpoints, all
in the functional mode).

==================================  =============  =================
Class                               1.2 at 739.8   1.3 (r27)
==================================  =============  =================
Coefficient word to the ten lanes   124, -51.8 ps  24 under 40 ps, +26.1 ps
Window load choice                  62, -51.8 ps   16, +34.7 ps
Lane product add                    40, -51.5 ps   5, +35.8 ps
Detection arithmetic                43, -51.1 ps   16, +27.2 ps
Operand register to the lanes       6, -48.2 ps    2, +36.8 ps
Descrambled pilots into detection   64, -43.1 ps   17, +33.2 ps
Lane accumulate                     36, -41.6 ps   2, +30.4 ps
Descrambling                        10, -32.7 ps   none under 40 ps
==================================  =============  =================

The worst hold paths at FF are scan shift hops between the estimate
readers' landing buffers (+8.0 ps), then the APB address and data inputs
(+9.7 ps) and the pilot FIFO's shift hops (+9.8 ps).

Power by class
==============

The instance power of 1.3 is listed below against 1.2 (r23), in mW. At the
same activity, 1.2's 29.70 mW scales with the clock to 32.67 mW.

===================  =========  =========
Class                1.2 (r23)  1.3 (r27)
===================  =========  =========
memories             13.11      14.05
flip-flops           7.24       7.88
clock gates          0.18       0.20
clock tree buffers   3.56       3.72
hold buffers         0.76       0.98
combinational cells  4.85       5.53
total                29.70      32.36
===================  =========  =========

The 3,290 hold buffers of 1.3 (2,653 in 1.2) are plain buffers, where 1.2
used HB delay cells, and the 280 skid registers add to the flip-flops.

Own checks
==========

The own checks ran on the same build: ``check-feeds-1.3``,
``compare-lef-1.3`` (equal to 1.2), ``check-clock-1.3`` (insertion
255.3 ps, skew 35.8 ps, SLVT 12.3%), ``check-floorplan-1.3``,
``check-scan-final-1.3``, ``check-abutment-1.3`` (265 of 265),
``check-pair-1.3`` (7.7 ps worst, ``scan_in[9]`` hold at SS),
``check-equivalence-1.3`` and ``check-reset-1.3`` all passed on layout d,
whose ECO changed one cell in e; ``check-trace-1.3`` passed its 16 runs
with no estimate late and caught both faults, and ``check-survivors-1.3``
caught the three survivors. The full set runs again on layout e in the
release run.

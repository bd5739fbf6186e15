==========================================
r31: release run of 1.4 from a clean clone
==========================================

``make signoff THREADS=12 RELEASE_THREADS=4 SIGNOFF_FLAGS_1_4=--release``
ran on a fresh clone of commit cf0ced6, the release commit of 1.4, with an
empty build folder and an empty home folder. The five releases were built
side by side in four flows of four threads each, with 1.1 after 1.0 in one
of them, in about 20 minutes: 1.0 from the RTL through its ECO stage, the
1.1 stages on the final database of 1.0, and the whole flows of 1.2, 1.3
and 1.4, each with its views. The sign-off command then ran on the 1.0 to
1.3 configurations without flags and on the 1.4 configuration with the
release bars, each followed by the own checks of its release. The run took
216 minutes (12,977 s), within the four hours that the plan allows.

The final DEF, netlist and SPEF of 1.0 to 1.3 and the chain list of 1.1
came out byte for byte those of their release runs, and their views byte
for byte those committed (``make check-rebuilt``). The views of 1.4 came
out byte for byte those of ``views/1.4/`` (the sign-off rebuilt check),
and the 16 recorded figures of 1.4 equal those of its recorded sign-off
(run record r30, layout b).

Sign-off of 1.4
===============

The sign-off command ended on the 1.4 configuration::

    PASS  drc          3 of 3 items passed, 1002 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  power        4 of 4 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  rtl          7 of 7 items passed, 1331 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 217 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS itria_ce-1.4: 31 passed; not applicable: frozen, antenna,
          levels

Every check passed under the release bars, the lock of the 1.4 limits, the
rebuilt views, LVS, the goals and the record of r30 among them. Its
figures are listed below.

===========================================  ==============================================
Figure                                       Value
===========================================  ==============================================
Setup, SS, 813.8 ps                          +17.7 ps
Hold, FF, both modes                         +8.1 ps (target at least +6 ps)
Goals                                        17,206 cycles (at most 20,000), die 18,138 um2
                                             (at most 18,150), 52.33 mW (at most 53.0,
                                             estimate)
IR drop, 100 + 100 feed points               0.704% VDD (4.93 mV), 0.720% VSS (5.04 mV),
                                             at the coefficient table (estimate)
Mutants                                      26 of 30 all (one set aside by rule and
                                             redrawn), 20 of 20 control
Coverage                                     99.8% of lines, 98.7% of branches
DRC                                          0 judged; the deck ran on 41 of 204 windows,
                                             and 27,362 markers lie in 13 rules that stock
                                             blocks break too, which it does not judge
Cells, wire                                  40,955 synthesised, 8,022.1 um2, 360,808 um
===========================================  ==============================================

The fault of the 1.4 configuration, ``outline_of_1_2``, made the floorplan
check fail on the 1.2 outline, as it must.

Sign-off of 1.0 to 1.3
======================

The other configurations, run without flags on the same build, ended::

    SIGNOFF OPEN itria_ce (not signed off): 30 passed; open: mutants;
          not applicable: frozen, antenna, levels
    SIGNOFF OPEN itria_ce-1.1 (not signed off): 31 passed; open: mutants;
          not applicable: antenna, levels
    SIGNOFF PASS itria_ce-1.2: 31 passed; not applicable: frozen, antenna,
          levels
    SIGNOFF PASS itria_ce-1.3: 31 passed; not applicable: frozen, antenna,
          levels

The mutant draws of 1.0 and 1.1, whose rows in ``tb/pending`` start with
``tool:``, were tried again on sign-off command 1.6d and left the same five
survivors (2, 12, 14, 20 and 21) at 25 of 30, as in r28 on this machine.

Own checks
==========

The steps of ``make signoff`` gave the results below: 62 passed and 2
failed, the two listed misses of 1.2. The steps of 1.0 to 1.3 that are
not listed passed as in r28.

=====================  ======  =======  ==========================================================
Step                   Result  Seconds  Note
=====================  ======  =======  ==========================================================
signoff-run            pass       2324  SIGNOFF OPEN on the mutant draw (tool: row)
signoff-run-1.1        pass       1494  SIGNOFF OPEN on the mutant draw (tool: row)
check-rebuilt          pass          5  1.0 to 1.3 byte for byte, views as committed
signoff-run-1.2        pass       1464  SIGNOFF PASS
check-arrival-1.2      FAIL        190  listed miss against 1.1 (tb/pending)
compare-views-1.2      FAIL          5  listed miss against 1.1 (tb/pending)
signoff-run-1.3        pass       1380  SIGNOFF PASS
check-feeds-1.4        pass          1  feed points match the routed grid of 1.4
signoff-run-1.4        pass       1556  SIGNOFF PASS under the release bars, 31 checks
check-clock-1.4        pass        127  insertion 244.2 ps, skew 32.6 ps, SLVT 10.1% (4,965 of
                                        49,109 cells), 772 tree cells
check-scan-final-1.4   pass          3  13 passed, 12 chains and the macro enables
check-floorplan-1.4    pass         17  outline, 12 chains, 456 spares in 38 clusters (1.01%)
check-reset-1.4        pass          0
check-abutment-1.4     pass          1  265 of 265 pins in a pair of 111.96 x 324.0 um
check-pair-1.4         pass        292  views within 6.78 ps of flat timing (est_int_ready,
                                        hold at SS)
check-equivalence-1.4  pass         19  EQUIVALENT
path-classes-1.4       pass        176  126 setup endpoints within 40 ps in 28 classes
hold-classes-1.4       pass          4  1,192 hold buffers after the tree, 2,429 final
power-table-1.4        pass          4  29.33 mW instance power by unit and class
area-origin-1.4        pass         25  8,123.8 um2 of cells against 8,155.2 um2 of 1.2
check-tables           pass          2  every table of the README and documents parses
=====================  ======  =======  ==========================================================

The own class timer read the shift-mode hold at FF of 1.4 again at
+5.6 ps (``scan_in[6]`` to ``u_edet.operand_q[11]``), where the sign-off
timing reads +8.1 ps; the difference is listed in run record r30.

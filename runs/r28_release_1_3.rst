==========================================
r28: release run of 1.3 from a clean clone
==========================================

``make signoff THREADS=12 SIGNOFF_FLAGS_1_3=--release`` ran on a fresh
clone of commit 5a82dcb, the release commit of 1.3, with an empty build
folder. The four releases were built side by side, three flows of five
threads each with 1.1 after 1.0 in one of them, in 17 minutes: 1.0 from the
RTL through its ECO stage, the 1.1 stages on the final database of 1.0,
and the whole flows of 1.2 and 1.3, each with its views. The sign-off
command then ran on the 1.0, 1.1 and 1.2 configurations without flags and
on the 1.3 configuration with the release bars, each followed by the own
checks of its release. The run took 198 minutes.

The final DEF, netlist and SPEF of 1.0, 1.1 and 1.2 and the chain list of
1.1 came out byte for byte those of their release runs (r20 and r24), and
their views byte for byte those committed (``make check-rebuilt``). The
final DEF, netlist and SPEF of 1.3 and its views came out byte for byte
those of the recorded sign-off r27.

Sign-off of 1.3
===============

The sign-off command ended on the 1.3 configuration::

    PASS  mutants      2 of 2 items passed, 1282 s
    PASS  power        4 of 4 items passed, 1375 s
    PASS  clocks       16 of 16 items passed, 1478 s
    PASS  ir           2 of 2 items passed, 1513 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS itria_ce-1.3: 31 passed; not applicable: frozen, antenna,
          levels

Every check passed under the release bars, the lock of the 1.3 limits, the
rebuilt views, the power goal (57.66 mW against 60.0 mW), the mutant draw
(27 of 30, 20 of 20) and the record of r27 among them. The figures equal
those of r27: setup +26.1 ps at SS and hold +8.0 ps at FF at 739.8 ps,
17,206 symbol cycles, 43,224 synthesised cells.

Sign-off of 1.0, 1.1 and 1.2
============================

The other configurations, run without flags on the same build, ended::

    SIGNOFF OPEN itria_ce (not signed off): 30 passed; open: mutants;
          not applicable: frozen, antenna, levels
    SIGNOFF OPEN itria_ce-1.1 (not signed off): 31 passed; open: mutants;
          not applicable: antenna, levels
    SIGNOFF PASS itria_ce-1.2: 31 passed; not applicable: frozen, antenna,
          levels

The mutant draws of 1.0 and 1.1, whose rows in ``tb/pending`` start with
``tool:``, were tried again on sign-off command 1.6d and left the same five
survivors at the same limits.

Own checks
==========

The steps of ``make signoff`` gave the results below (48 passed, 2 failed,
the two listed misses of 1.2).

=====================  ======  =======  ==========================================================
Step                   Result  Seconds  Note
=====================  ======  =======  ==========================================================
check-feeds            pass          1  feed points match the routed grid of 1.0
signoff-run            pass       2342  SIGNOFF OPEN on the mutant draw (tool: row)
check-clock            pass        163
check-scan-final       pass          2
check-floorplan        pass         15
check-reset            pass          0
check-abutment         pass          2
check-pair             pass        336
check-equivalence      pass         20
check-feeds-1.1        pass          1
signoff-run-1.1        pass       1437  SIGNOFF OPEN on the mutant draw (tool: row)
check-clock-1.1        pass        158
check-scan-1.1         pass          3
check-reset-1.1        pass          0
check-abutment-1.1     pass          1
check-pair-1.1         pass        334
check-rebuilt          pass          3  1.0, 1.1 and 1.2 byte for byte, views as committed
check-feeds-1.2        pass          1
signoff-run-1.2        pass       1613  SIGNOFF PASS
check-clock-1.2        pass        148
check-scan-final-1.2   pass          3
check-floorplan-1.2    pass         12
check-reset-1.2        pass          0
check-abutment-1.2     pass          1
check-pair-1.2         pass        272
check-equivalence-1.2  pass         21
check-trace-1.2        pass         36
check-trace-1.2-fault  pass         36
check-proof-1.2        pass        191
check-proof-1.2-fault  pass        515
check-arrival-1.2      FAIL        309  listed miss against 1.1 (tb/pending)
compare-views-1.2      FAIL          6  listed miss against 1.1 (tb/pending)
compare-lef-1.2        pass          0
check-feeds-1.3        pass          1  feed points match the routed grid of 1.3
signoff-run-1.3        pass       1526  SIGNOFF PASS under the release bars, 31 checks
check-clock-1.3        pass        172  insertion and skew within 350 and 80 ps, SLVT within 32%
check-scan-final-1.3   pass          7
check-floorplan-1.3    pass         22
check-reset-1.3        pass          0
check-abutment-1.3     pass          2
check-pair-1.3         pass        446  views against flat timing within 10 ps
check-equivalence-1.3  pass         23
check-trace-1.3        pass         55  16 runs agree, last estimate 0 cycles later
check-trace-1.3-fault  pass         92  changed beat and third LLR stage both caught
check-survivors-1.3    pass         19  three survivors caught, 1.3 passes every run
compare-lef-1.3        pass          0  pins, layers and outline equal to 1.2
path-classes-1.2       pass        116  the 1.2 block at 739.8 ps by class
path-classes-1.3       pass        255  the 1.3 block by class
hold-classes-1.3       pass          5  2,592 hold buffers after the tree, 3,290 final
power-table-1.3        pass          7  32.36 mW instance power by unit and class
=====================  ======  =======  ==========================================================

==========================================
r24: release run of 1.2 from a clean clone
==========================================

``make signoff THREADS=12 SIGNOFF_FLAGS_1_2=--release`` ran on a fresh
clone of commit 1ec718f, the release commit of 1.2, with an empty build
folder. The flow built 1.0 from the RTL through its ECO stage, the 1.1
stages on the final database of 1.0, and the whole flow of 1.2 in its own
build folder, and wrote the views of all three. The sign-off command ran
on the 1.0 and 1.1 configurations without flags and on the 1.2
configuration with the release bars, and every own check of the three
releases followed. The run took 150 minutes.

The final DEF, netlist and SPEF of 1.0 and 1.1 and the chain list of 1.1
came out byte for byte those of the 1.1 release run r20, and their views
byte for byte those committed in ``views/`` and ``views/1.1/``. The final
DEF of 1.2 came out byte for byte that of the recorded sign-off r23.

Sign-off of 1.2
===============

The sign-off command ended on the 1.2 configuration::

    PASS  rtl          7 of 7 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1235 s
    PASS  power        4 of 4 items passed, 1059 s
    PASS  clocks       16 of 16 items passed, 1471 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS itria_ce-1.2: 31 passed; not applicable: frozen, antenna,
          levels

Every check passed under the release bars, the power goal (52.70 mW
against 53.0 mW), the mutant draw (26 of 30, 20 of 20) and the record of
r23 among them. The figures equal those of r23, since the layout is the
same.

Sign-off of 1.0 and 1.1
=======================

The 1.0 and 1.1 configurations, run without flags on the same build,
ended::

    SIGNOFF OPEN itria_ce (not signed off): 30 passed; open: mutants;
          not applicable: frozen, antenna, levels
    SIGNOFF OPEN itria_ce-1.1 (not signed off): 31 passed; open: mutants;
          not applicable: antenna, levels

Both end open on the mutant draw over all modules alone, as in r20.

Own checks
==========

The steps of ``make signoff`` gave the results below.

=====================  ======  =========================================================
Step                   Result  Figures
=====================  ======  =========================================================
check-feeds            pass    feed points match the routed grid of 1.0
signoff-run            pass    1.0: SIGNOFF OPEN, open on the mutant draw alone
check-clock            pass    1.0 tree within the insertion, skew and SLVT limits
check-scan-final       pass    every chain of the 1.0 final netlist
check-floorplan        pass    1.0 floorplan, spares and scan targets
check-reset            pass    four-state reset, 1.0 RTL
check-abutment         pass    265 of 265
check-pair             pass    within 10 ps at SS, TT and FF
check-equivalence      pass    placed netlist equal to the RTL
check-feeds-1.1        pass    feed points match the routed grid of 1.1
signoff-run-1.1        pass    1.1: SIGNOFF OPEN, open on the mutant draw alone
check-clock-1.1        pass    as 1.0
check-scan-1.1         pass    every chain of the ECO's chain list
check-reset-1.1        pass    four-state reset, 1.1 RTL
check-abutment-1.1     pass    265 of 265
check-pair-1.1         pass    within 10 ps at SS, TT and FF
check-feeds-1.2        pass    feed points match the routed grid of 1.2
signoff-run-1.2        pass    1.2 release bars: SIGNOFF PASS, 31 checks
check-clock-1.2        pass    insertion 258.6 ps, skew 31.4 ps, SLVT 7.6%
check-scan-final-1.2   pass    every chain of the 1.2 final netlist
check-floorplan-1.2    pass    1.2 floorplan, spares and scan targets
check-reset-1.2        pass    four-state reset, 1.2 RTL
check-abutment-1.2     pass    265 of 265
check-pair-1.2         pass    worst 5.80 ps (scan_in[6], hold at SS)
check-equivalence-1.2  pass    placed netlist of 1.2 equal to its RTL
check-trace-1.2        pass    18 runs equal at every port on every edge
check-trace-1.2-fault  pass    a memory gate a cycle late shows in 18 of 18 runs
check-proof-1.2        pass    1.2 RTL equal to 1.1 RTL, gates as enables
check-proof-1.2-fault  pass    two faults exit 1, a dropped term exit 2
check-arrival-1.2      FAIL    17 failures at SS, 2 at FF, up to +22.1 ps
compare-views-1.2      FAIL    4,828, 4,747 and 4,600 arcs over 10 ps
compare-lef-1.2        pass    pins, obstruction layers and outline equal
=====================  ======  =========================================================

The two steps that failed are the listed misses of 1.2 (``tb/pending``):
the clock arrival at the port registers against 1.1 and the Liberty arcs
against 1.1 (r22, r23). The check that 1.0 and 1.1 rebuild byte for byte
(``check-rebuilt``) was added after the release commit: its list of
hashes was written from this build, which had first been compared with
the build of r20 file by file, and every committed view of the three
releases equals the one this run built.

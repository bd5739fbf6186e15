==========================================
r20: release run of 1.1 from a clean clone
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS_1_1=--release`` ran on a fresh
clone of commit 38b08da, the release commit of 1.1, with an empty build
folder. The flow built 1.0 from the RTL through its ECO stage, then the
1.1 stages on the final database of 1.0, and wrote the views of both. The
sign-off command ran on the 1.0 configuration without flags and on the 1.1
configuration with the release bars, and every own check of both releases
followed. The final DEF, netlist, chain list and views of 1.1 and the
final DEF of 1.0 came out byte for byte those of r19, and the committed
views of both releases matched the ones just built (rebuilt, 4 of 4 in
each configuration).

Sign-off of 1.1
===============

The sign-off command ended on the 1.1 configuration::

    PASS  frozen       6 of 6 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 429 s
    PASS  rtl          7 of 7 items passed, 2055 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 9 s
    PASS  record       16 of 16 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1828 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL itria_ce-1.1 (not signed off): 31 passed; failed: mutants;
          not applicable: antenna, levels

Every check passed but the mutant draw over all modules, which the release
bars turn from open into failed, as they did for 1.0 in r18. The record
check found every main figure of r19 again. Release 1.1 is therefore
**not signed off**, on the same item as 1.0.

Sign-off of 1.0
===============

The 1.0 configuration, run without flags on the same build, ended::

    PASS  faults       9 of 9 items passed, 895 s
    PASS  record       16 of 16 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1810 s
    SIGNOFF OPEN itria_ce (not signed off): 30 passed; open: mutants;
          not applicable: frozen, antenna, levels

The 1.0 layout and views were rebuilt unchanged, and its record check
still passes on the figures of r17.

Own checks
==========

The own checks of both releases gave the results below.

===================  ======  ===================================================
Step                 Result  Figures
===================  ======  ===================================================
check-feeds          pass    253 feed points match the routed grid of 1.0
signoff-run          pass    1.0: SIGNOFF OPEN, open on the mutant draw alone
check-clock          pass    insertion 238.8 ps, skew 29.8 ps, SLVT 8.7%
check-scan-final     pass    13 of 13 on the final netlist of 1.0
check-floorplan      pass    456 spare cells in 38 clusters
check-reset          pass    four-state reset of both domains, 1.0 RTL
check-abutment       pass    265 of 265
check-pair           pass    worst 3.30 ps (scan_in[3], hold at SS)
check-equivalence    pass    placed netlist equal to the RTL (functional mode)
check-feeds-1.1      pass    253 feed points match the routed grid of 1.1
signoff-run-1.1      FAIL    1.1 release bars: SIGNOFF FAIL on the mutant draw
check-clock-1.1      pass    insertion 238.8 ps, skew 29.8 ps, SLVT 8.7%
check-scan-1.1       pass    13 of 13 on the chain list written by the ECO
check-reset-1.1      pass    four-state reset of both domains, patched RTL
check-abutment-1.1   pass    265 of 265
check-pair-1.1       pass    worst 3.29 ps (scan_in[3], hold at SS)
===================  ======  ===================================================

make signoff ended 15 of 16 steps in 110 minutes on 8 threads. The one
failed step is the release run of 1.1, on the mutant draw alone. The
continuous integration run (``.ci/run`` with an empty home folder) passed
on a fresh clone of the same commit in 1,270 s, with the testbenches of
both releases.

==========================================
r18: release run of 1.0 from a clean clone
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit 8211be1, the release commit of 1.0, with an empty build folder. The
flow rebuilt the layout of r16 and r17 byte for byte, and the sign-off
command applied the release bars, under which no item may stay open.

The sign-off command ended::

    PASS  faults       9 of 9 items passed, 918 s
    PASS  record       16 of 16 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1898 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL itria_ce (not signed off): 30 passed; failed: mutants;
          not applicable: frozen, antenna, levels

Every check passed but the mutant draw over all modules, which the release
bars turn from open into failed. The record check found every main figure
within 2% of the figures that r17 recorded, and they are the same figures.
Release 1.0 is therefore **not signed off**.

The figures of the run are listed below.

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup, func, SS              +23.6 ps
Hold, func, FF               +8.7 ps
Die area                     21,940 um2 (goal 21,940)
Cell area                    8,128.9 um2
Wire length                  389,920 um
Power, workload, TT          72.2 mW (estimate, memories counted twice)
Timed endpoints              45,271
bench_symbol_cycles          17,206
Mutants, all and control     25 of 30 (bar 26), 20 of 20
===========================  ==============================================

The own checks of make signoff all passed; only the sign-off step failed,
on the mutant draw, so make signoff ended 8 of 9 steps in 79 minutes.

==================  ======  ============================================
Step                Result  Figures
==================  ======  ============================================
check-feeds         pass    253 feed points match the routed grid
signoff-run         FAIL    SIGNOFF FAIL on the mutant draw alone
check-clock         pass    insertion 238.8 ps, skew 29.8 ps, SLVT 8.7%
check-scan-final    pass    13 of 13 on the final netlist
check-floorplan     pass    456 spare cells in 38 clusters
check-reset         pass    four-state reset of both domains
check-abutment      pass    265 of 265
check-pair          pass    worst 3.3 ps (scan_in[3], hold at SS)
check-equivalence   pass    placed netlist equal to the RTL (functional mode)
==================  ======  ============================================

The figures agree with the README, which names this commit as release 1.0
and takes its table from r17, the same layout and the same figures.

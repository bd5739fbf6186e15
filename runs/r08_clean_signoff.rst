========================================
r08: make signoff from a clean checkout
========================================

A fresh clone of commit 7ff8b7b, with an empty build folder and an empty
HOME, ran make signoff: synthesis, the flow to GDS, the views, the whole
sign-off command and every own check. The routed DEF and netlist came out
byte for byte equal to those of r03 to r07, so the flow repeats exactly.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS itria_ce: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The lock check is not applicable in a clone with no copy of the lock beside
it; the recorded run in the working checkout, with the lock present, passed
it with the same figures.

The own checks that followed are listed below.

===================  ======  ======  ================================================
Step                 Result  Time s  Figure
===================  ======  ======  ================================================
signoff-run          pass    1149    SIGNOFF PASS
check-clock          pass    71      insertion 204.2 ps, skew 25.9 ps, SLVT 8.4%
check-scan-final     pass    2       12 chains shifted on the final netlist
check-floorplan      pass    10      utilisation, keep-outs, pins, chains, layers
check-reset          pass    0       no control output unknown after reset
check-abutment       pass    1       265 of 265 LLR pin pairs
check-pair           pass    216     views within 6.5 ps of the flat pair
check-equivalence    pass    36      placed netlist equal to the RTL
===================  ======  ======  ================================================

Not covered by these runs: hold and setup of the pair's ports against a
real neighbour's arrival spread (the pair uses one mean arrival), glitch
power, and any timing through the memories beyond their typical-only
models.

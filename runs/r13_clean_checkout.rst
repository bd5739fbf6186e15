=======================================
r13: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit 35e0bfa, from synthesis to
GDS, views, the sign-off command and every own check, in 54 minutes on 8
threads.

::

    check-feeds        pass     1 s
    signoff-run        FAIL  2456 s
    check-clock        pass   170 s
    check-scan-final   pass     3 s
    check-floorplan    pass    18 s
    check-reset        pass     0 s
    check-abutment     pass     2 s
    check-pair         pass   365 s
    check-equivalence  pass    27 s

The sign-off command gave the figures of r12 exactly (record, 16 of 16
items) and failed only its faults check, besides the open mutant draw:

::

    error scan_input_tied: ... No such file or directory: 'build/itria_ce/place.v'
    error pilot_ram_unmirrored: sed: can't read build/itria_ce/place.def

In a clean build the placed DEF and netlist are made by the own checks
that run after the sign-off command, so two faults found nothing to
damage. The sign-off step now builds them, and the views, first (commit
59e8e74). On the same build, the faults check run alone then passed 8 of
8 in 526 s. CI on a fresh clone of 59e8e74 passed its 8 steps in 16
minutes.

The clean run's layout equals that of r10 to r12, so every figure of the
README stands. Not repeated after the fix: the whole ``make signoff``, whose
other steps are unchanged by it.

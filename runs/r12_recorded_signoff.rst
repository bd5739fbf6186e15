==================================
r12: ten-lane sign-off, recorded
==================================

The whole sign-off ran again on the layout of r10, with the feed points
at the 253 crossings and the built files listed for every fault, and
recorded its figures in runs/signoff.csv. The layout was rebuilt by the
flow before the run and came out byte for byte the same (DEF, LEF and the
three Liberty views).

::

    PASS  faults       7 of 7 items passed, 844 s
    PASS  ir           2 of 2 items passed, 1741 s
    OPEN  mutants      1 of 2 items passed, 1544 s
    SIGNOFF OPEN itria_ce (not signed off): 28 passed; open: mutants

Every check passed except the mutant draw over all modules, which stands
in tb/pending at 25 of 30. The main figures are listed below.

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup, func, SS              +19.8 ps
Hold, func, SS and FF        +15.8 ps and +8.8 ps
Setup, shift, SS             +277.3 ps
Hold, shift, SS and FF       +15.8 ps and +8.8 ps
Port register skew, clk      10.2 ps at SS (limit 40.7 ps)
Clock slew                   29.1 ps at TT (limit 60 ps)
Power, workload, TT          71.6 mW (estimate)
Timed endpoints              45,271
bench_symbol_cycles          17,206
===========================  ==============================================

The worst setup and hold paths are those of r11: the first multiply stage
of slot 1 at SS, and a shift of the served reader's landing buffer into a
scan input at FF. The worst hold in shift is the same FF path, and at SS
the coefficient read register's done flag into a window entry's scan
input.

The pilot buffer port check of the testbench had no fault in this run. A
fault was added after it (pilot reads one ring slot too far on), and the
faults check run alone on the same build then passed 8 of 8 in 1,097 s.

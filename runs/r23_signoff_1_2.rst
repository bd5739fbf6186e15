=====================================
r23: recorded sign-off of release 1.2
=====================================

``make signoff-run-1.2 SIGNOFF_FLAGS_1_2=--record THREADS=14`` ran on the
layout of run g of r22, on commit 1a30896 (the RTL patch of 3850392 and
the layout settings and views of d5469ee), built in ``build/itria_ce_1_2``. It is the first full sign-off of the 1.2
configuration, and it wrote the figures of 1.2 to ``runs/signoff.csv``
(commit 1ec718f). The run took 25 minutes.

Result
======

The sign-off command ended::

    PASS  rtl          7 of 7 items passed, 1298 s
    PASS  mutants      2 of 2 items passed, 1243 s
    PASS  power        4 of 4 items passed, 1175 s
    PASS  ir           2 of 2 items passed, 1281 s
    PASS  clocks       16 of 16 items passed, 1470 s
    PASS  faults       1 of 1 items passed, 3 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itria_ce-1.2: 30 passed; not applicable: frozen, antenna,
          levels, record

Every check of the configuration passed, the power goal of 53.0 mW among
them. The mutant draw of the 1.2 RTL caught 26 of 30 over all modules and
20 of 20 in control. Its four survivors are 12 (``coef_ce`` stuck at 1)
and 14 (the coefficient table's read flag ignoring the write enable),
reads that no output uses; 19 (``written[0]`` stuck at 1 in the solver's
group-ready term), the wait for the last pilot word that detection covers
by at least 26 cycles; and 30 (slot 3's valid stuck at 1 in a lane's
multiply-register load), which loads a register whose result no slot
takes. Each was made by hand in a copy of the 1.2 RTL and run through the
twelve locked and six directed runs: every run passed and its port trace
equalled that of the unmutated RTL on every clk and pclk edge. None can
show at the ports. Survivors 12 and 14 change only the read register of
the coefficient table in cycles that no reader samples, since both the
solver and the sequencer take it two edges after a read of their own, and
a table write cannot meet a solver read because COEF is refused while
BUSY. Survivor 19 would need 21 solver pilot reads in a row to delay the
last pilot write past its descriptor, and the longest seen in the 18 runs
is 10 (this bound is argued from the RTL and measured, not proved).
Survivor 30 loads slot 3's multiply registers in cycles whose products no
sum takes. No test was added for them. An earlier full run on layout d (r22) failed the rtl check, which
led to the RTL correction of run f.

Figures
=======

The main figures of 1.2 against the release run of 1.1 are listed below.

===============================  ===============  ===============
Figure                           1.1 (r20)        1.2 (r23)
===============================  ===============  ===============
Setup slack, SS                  +23.6 ps         +22.2 ps
Hold slack, FF                   +8.7 ps          +2.6 ps
Shift setup, SS                  +195.8 ps        +306.1 ps
Clock arrival, clk, SS (mean)    223 ps           243 ps
Clock skew, SS                   19 ps            25 ps
IR drop                          0.88%            0.71%
Power, as reported               72.15 mW         52.70 mW
Instance power                   49.15 mW         29.70 mW
Synthesized cells                41,212           40,955
Wire length                      390,562 um       375,529 um
Coverage, lines and branches     99.8%, 99.0%     99.8%, 98.7%
Mutants, all and control         25 of 30, 20     26 of 30, 20
===============================  ===============  ===============

The instance power by class, from ``make power-table-1.2``, is listed
below against 1.1 (r21). The memory gates gave 17.88 mW, and the logic
and the tree 1.57 mW, against the plan's 17.9 and at least 1.3 mW.

===================  ========  ========  ======
Class                1.1 mW    1.2 mW    Saved
===================  ========  ========  ======
memories             30.99     13.11     17.88
flip-flops           8.19      7.24      0.95
clock tree buffers   3.96      3.56      0.40
combinational cells  5.03      4.85      0.18
hold buffers         0.82      0.76      0.06
clock gates          0.16      0.18      -0.02
total                49.15     29.70     19.45
===================  ========  ========  ======

Enable paths of the gates
=========================

``make report-gate-paths-1.2`` timed the enable of each of the 22 gates
that 1.2 adds, on the routed netlist with its SPEF, setup at SS and hold at
FF, in the functional and the shift mode. The worst of each kind are
listed below in ps.

==========================  =======================  ======  ======  =======  ======
Gate                        Start of the setup path  Setup   Hold    Setup    Hold
                                                     func    func    shift    shift
==========================  =======================  ======  ======  =======  ======
u_pilot_ram[0] memory gate  u_solver.sol_pram_re     +359.4  +128.2  +9545.6  +128.2
u_coef_ram memory gate      u_seq.seq_coef_ce        +400.6  +99.8   +9586.8  +99.8
u_est_ram[1] memory gate    u_ostage.ram_ce[1]       +568.3  +69.9   +9754.5  +69.9
u_solver.u_gen_gate         u_solver.tag[4][4]       +133.7  +106.7  +9341.2  +106.7
u_edet.u_power_gate         u_edet.square_valid      +580.4  +64.9   +9766.6  +64.9
==========================  =======================  ======  ======  =======  ======

The closest enable path of a memory gate is the pilot buffers' read
request from the solver (+359.4 ps at SS), and the closest of all is the
solver's generator gate (+133.7 ps). In shift mode the gates are held open
by ``scan_mode``, and the enable paths are timed at the shift period. No
enable path needed a repair.

Own checks
==========

On the same build, the port traces of the 1.1 and 1.2 RTL (18 runs) were
equal at every port on every edge, the proof of the 1.2 RTL against the
1.1 RTL with gates as enables ended EQUIVALENT (exit 0), the pilot buffer
port check passed its 12 runs, and the LEF equals 1.1's. The clock arrival
check failed on 19 of 40 figures (up to +22.1 ps at SS) and the view
comparison on 4,828 arcs at SS, both listed in ``tb/pending`` (r22). CI
(``.ci/run`` on a fresh clone of commit 1a30896 with an empty HOME) passed
its 11 steps in 21 minutes.

Hold at FF is 2.6 ps, 6.1 ps less than 1.1's. It is met, but it leaves
less than the 4 to 6 ps by which flat timing at a top can find a block's
hold worse than the block alone.

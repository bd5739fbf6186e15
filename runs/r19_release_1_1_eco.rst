===========================================================
r19: release 1.1, the pilot peak flag as a metal-only ECO
===========================================================

Release 1.1 adds ``STATUS.PEAK`` (ITRIA-CE specification, section 6.1) on
the spare cells of the 1.0 layout. The build folder was empty at the start,
so the flow rebuilt 1.0 from commit 0ae106a and then ran the 1.1 stages
on it: the patched copies of the RTL and testbench, the reference
synthesis of the patched RTL, the ECO on the final database of 1.0, and
the views. The sign-off command then ran every check of the 1.1
configuration with ``--record`` on commit 1f51982, which holds the same
flow, edits and views, and the own checks of 1.1 ran on the same build.
The 1.0 layout and views came out byte for byte as committed.

Patch
=====

The RTL change is ``eco/1.1/rtl.patch`` on the frozen RTL: ingest gives
``pil_peak`` where a loaded beat holds a value whose bits 11 and 10 differ,
and the sequencer keeps PEAK, clears it on a STATUS write with bit 1 at 1,
reads it in bit 1 and no longer refuses a STATUS write. The testbench
change is ``eco/1.1/tb.patch``, which adds the run peak and checks every
STATUS read against PEAK.

The netlist change is 121 hand edits on the 1.0 netlist
(``eco/1.1/edits.txt``). They use 27 spare cells in clusters 00 to 05 and
move three pins of the 1.0 logic, as counted by ``make eco-count-1.1``::

    cluster 00 at (11.4, 14.1) um: 4 of 12 spares (aoi 1, nor 2, xor 1)
    cluster 01 at (9.1, 34.2) um: 5 of 12 spares (aoi 1, nand 1, nor 2, xor 1)
    cluster 02 at (13.1, 46.4) um: 4 of 12 spares (aoi 1, nor 2, xor 1)
    cluster 03 at (10.9, 60.4) um: 5 of 12 spares (aoi 1, nand 1, nor 2, xor 1)
    cluster 04 at (10.9, 89.1) um: 5 of 12 spares (ao 1, flop 1, nor 2, oai 1)
    cluster 05 at (9.0, 114.8) um: 4 of 12 spares (ao 1, nand 2, nor 1)
    base cell pin moved: u_solver.written[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) to peak_flag_n
    base cell pin moved: _48092_/C1 (OA331x1_ASAP7_75t_L) to peak_rdata
    base cell pin moved: _69423_/C (AO331x1_ASAP7_75t_L) to spare_05_tie_net_0

The taps lie 2 to 30 um from their clusters (floorplan and clocking
description, section 9.3). The ECO stage reported::

    edits: 121 from edits.txt, on 27 spare cells
    cells added 0, removed 0, resized 0, moved 0; rewired 30
    nets rerouted 65
    scan chains: 12 walked from scan_in to scan_out, 10663 flip-flops

Detailed routing of the 65 nets took 2.5 s with no violation. The flag
follows ``rst_held`` in chain 5 on leaf ``clknet_leaf_105_clk``, and chain
5 grew from 962 to 963 flops.

Paths through the new logic
===========================

``make report-eco-paths-1.1`` timed the five endpoints that the edits
reach (flag D and SI, ``u_solver.written[0]`` SI, ``u_seq.ack_rdata[1]``
and ``u_seq.ack_error``) on the sign-off netlist and parasitics. The worst
path of each mode is listed below.

=====  =====  ======  ==========  ==================================================
Mode   Check  Corner  Slack (ps)  Path
=====  =====  ======  ==========  ==================================================
func   setup  SS      +195.8      req_addr[2] (pclk) to flag D, max delay group
func   setup  SS      +284.3      request synchroniser to ack_rdata[1], group clk
func   hold   FF      +16.3       rst_held to flag SI
shift  setup  SS      +195.8      req_addr[2] (pclk) to flag D, sign-off slack check
shift  hold   FF      +16.3       rst_held to flag SI
=====  =====  ======  ==========  ==================================================

The shift setup row comes from the sign-off command's slack check
(setup/shift/SS), which also gives the worst shift setup of the whole block.
The project's own report, run with the shift constraints and their case
analysis on scan_en and scan_mode, finds no pclk path to the flag in that
mode and gives only the clk group (+9,470.5 ps to ack_rdata[1]), so its
shift figure is not used. No new path needed a hold buffer, so no spare
BUFx4 was used.

Results
=======

The sign-off run of the 1.1 configuration ended::

    PASS  frozen       6 of 6 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 712 s
    PASS  rtl          7 of 7 items passed, 2074 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 13 s
    OPEN  mutants      1 of 2 items passed, 1969 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN itria_ce-1.1 (not signed off): 30 passed; open: mutants;
          not applicable: antenna, levels, record

The frozen check found no change to the ports, pins, pin order, outline,
base layers or clock tree of 1.0, and its figures give 0 cells added,
removed, resized and moved and 65 nets rerouted. Every check that passed
on 1.0 in r18 passed on 1.1, and the one open item is the mutant draw,
listed in ``tb/pending``. The 1.1 configuration has one fault of its own,
the chain list of 1.0 put in place of the one the ECO stage writes, which
the scan check of 1.1 catches on chain 5 (11 of 12 chains passed).

The main figures of 1.0 (r17, the same layout as the release run r18) and
of 1.1 are listed below.

===========================  ====================  ====================
Figure                       1.0 (r17)             1.1 (r19)
===========================  ====================  ====================
Setup, func, SS              +23.6 ps              +23.6 ps
Hold, func, FF               +8.7 ps               +8.7 ps
Setup, shift, SS             +272.3 ps             +195.8 ps, flag D
Hold, shift, FF              +8.7 ps               +8.7 ps
IR drop, VDD and VSS         0.88%, 0.87%          0.88%, 0.87%
Die area                     21,940 um2            21,940 um2
Cell area                    8,128.9 um2           8,128.9 um2
Final cells                  49,734                49,734
Scan flip-flops              10,662                10,663
Wire length                  389,916 um            390,562 um
Power, workload, TT          72.2 mW (estimate)    72.1 mW (estimate)
Timed endpoints              45,271                45,275
Excepted endpoints           852                   856
Synthesised cells            41,477                41,212 (reference)
bench_symbol_cycles          17,206                17,206
Coverage, lines, branches    99.8%, 99.0%          99.8%, 99.0%
Mutants, all and control     25 of 30, 20 of 20    25 of 30, 20 of 20
===========================  ====================  ====================

The own checks of 1.1 ran on the same build.

==================  ======  ===============================================
Check               Result  Figures
==================  ======  ===============================================
check-feeds-1.1     pass    253 feed points match the routed grid
check-clock-1.1     pass    SLVT 8.7%, utilisation 60.5%
check-scan-1.1      pass    13 of 13, every chain of the 1.1 chain list
check-reset-1.1     pass    558 clk, 40 pclk and 755 LLR samples, 0 unknown
check-abutment-1.1  pass    265 of 265
check-pair-1.1      pass    worst 3.29 ps (scan_in[3], hold at SS)
==================  ======  ===============================================

Testbench and mutants
=====================

The 1.1 testbench passed its twelve runs on the patched RTL in 9.0 s of
simulation, and the 1.0 testbench still passed on the 1.0 RTL with the
model's new function. With tb.patch alone on the 1.0 RTL, six runs fail
(stalls, reset_core, peak, busy_writes, round_sat and thresh_tie), and
every new check that expects PEAK at 1 fails there. Checks that expect
PEAK at 0 cannot fail on 1.0, which reads bit 1 as 0: the clear cut by
presetn, the clear during rst_n, and the reads of 0 after rst_n and after
the polled symbol.

The mutant draw of 1.1 is the draw of 1.0: 25 of 30 over all modules and
20 of 20 in control logic, with the same five survivors, none in the new
logic. It is listed in ``tb/pending``. The draw of 1.0 was also run again
on the sign-off command 1.6d, and the same five survive at the same proof
limits (``prlimit --cpu=20`` on the output proof).

Since no drawn mutant falls in the change, six mutants were made by hand in
the patched RTL and run through the testbench alone. Each was caught.

=========================  ==============================================  =====================================
Mutant                     Change                                          Caught by
=========================  ==============================================  =====================================
clear_wins                 a clear in the cycle of a peak beat wins        peak
bit9                       bits 11 and 9 compared in place of 11 and 10    nine runs, workload among them
any_status_write_clears    a STATUS write clears PEAK whatever bit 1 is    peak
held_beat_counts           a beat held at the port sets PEAK               stalls
read_clears                any STATUS access clears PEAK                   peak, stalls
antenna3_left_out          the values of antenna 3 are left out            peak, stalls
=========================  ==============================================  =====================================

Not checked
===========

The sign-off command's gate-level simulation passed (24 of 24 items).
The four-state reset check ran on the patched RTL, not on the
1.1 netlist. A peak beat on the edge where rst_n falls and presetn in the
setup phase of a clear are not driven by the testbench.

================================================
r16: spare cells, scan order by leaf, ECO stage
================================================

The frozen ten-lane design was laid out again with three changes to the
flow: 38 clusters of spare cells after global placement, the scan chains
ordered again by clock tree leaf once the tree is built, and an ECO stage
on the routed database that reads the sign-off parasitics. The layout was
then judged by the sign-off command's timing and layout groups
(``--only timing,layout``) and by the own floorplan, scan, clock, feed and
equivalence checks. Commit 828227e holds the flow of this run.

Cause
=====

The first ten-lane layout (r10) placed 45,644 cells and ended with
52,116. Of the 6,472 added, 5,774 were hold buffers, and 3,483 of those sat
on scan inputs. The chains had been stitched by place alone before the
tree existed, so a shift hop often joined two flops on distant branches of
the tree. At FF such a hop sees the skew and derate of the branches below
their common point, and 2,718 of the 10,662 scan inputs had less than the
10 ps of hold slack that the flow repairs to (measured after the tree,
before repair).

Fix
===

After the tree is built, each chain keeps its flops and its two ends, and
the flops between are taken leaf net by leaf net in the order of a walk of
the tree, nearest neighbour within a leaf. 9,724 of the 10,650 hops then
stay on one leaf buffer. Scan inputs under 10 ps fell from 2,718 to 92
before repair, and the whole hold repair from 5,774 buffers to 2,748.

The cells of both layouts are counted below by origin
(flow/report_cells.tcl on the placed and final databases).

==========================  ==========  =========  ==========  =========
Origin                      r10 placed  r10 final  r16 placed  r16 final
==========================  ==========  =========  ==========  =========
Synthesis                   41,107      40,978     41,107      40,811
Setup and slew repair       2,848       2,938      2,848       3,131
Port buffers                1,005       1,008      1,005       1,008
Scan enable tree            544         544        544         544
Clock gates                 122         122        122         122
Tie cells                   18          18         18          18
Clock tree                              734                    820
Hold buffers                            5,774                  2,748
Spare cells and their ties                         532         532
Total                       45,644      52,116     46,176      49,734
==========================  ==========  =========  ==========  =========

The hold buffers are counted below by mode and path, each at the loads
its chain ends on. Shift paths end on a scan input; all others are
functional. A buffer whose chain ends on two kinds of load counts in both,
so the r10 column adds up to 11 more than its total.

==========  ===================================  =====  =====
Mode        Path                                 r10    r16
==========  ===================================  =====  =====
shift       register to scan input               3,483  144
shift       input port or logic to scan input    30     21
functional  input port to register               1,347  1,361
functional  register to logic                    560    650
functional  logic to register                    210    359
functional  logic to memory input                150    206
functional  other                                5      7
Total                                            5,774  2,748
==========  ===================================  =====  =====

The functional hold buffers rose from 2,272 to 2,583. The tree is another
one, with 86 more buffers and the spare flops among its sinks, and the
cause of the rise was not traced further. The input ports need most of
the functional buffers, since every port budget leaves a minimum delay
of 0.

Results
=======

The sign-off groups ended::

    PASS  electrical   13 of 13 items passed, 717 s
    PASS  parasitics   3 of 3 items passed, 721 s
    PASS  slack        36 of 36 items passed, 724 s
    PASS  routing      6 of 6 items passed, 765 s
    PASS  power        4 of 4 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1270 s
    PASS  clocks       16 of 16 items passed, 1684 s
    SIGNOFF PARTIAL itria_ce (not signed off): 14 passed; not applicable: antenna

The main figures are compared with r11 below.

===========================  ===================  ===================
Figure                       r11                  r16
===========================  ===================  ===================
Setup, func, SS              +19.8 ps             +23.6 ps
Hold, func, FF               +8.8 ps              +8.7 ps
Hold, func, SS               +15.8 ps             +27.1 ps
Setup, shift, SS             +277.3 ps            +272.3 ps
Clock insertion (own check)  245.3 ps             237.3 ps
Skew (own check, sign-off)   36.7 ps, 27 ps       29.1 ps, 18.6 ps
Port register skew           10.2 ps              8.1 ps
SLVT share                   9.3%                 8.7%
Final cells                  52,116               49,734
Cell area                    8,250.6 um2          8,128.9 um2
IR drop, VDD and VSS         0.88%, 0.87%         0.88%, 0.87%
Power, workload, TT          71.6 mW              72.2 mW (estimate)
Die area                     21,940 um2           21,940 um2 (goal 21,940)
===========================  ===================  ===================

The worst setup path at SS runs from ``low_i[5]`` to ``product_i[21]`` of
lane 1 of slot 1 (+23.6 ps): the launch clock arrives at 235.2 ps through
the lane's multiply clock gate, and the capture clock at 200.2 ps after
the edge through the sum gate. The data take 726 ps through the flop
(74 ps) and a chain of fourteen full adders and inverters (652 ps);
uncertainty takes 25 ps, setup 15.6 ps, and clock
reconvergence gives back 11.3 ps.

The worst hold path at FF is a shift hop from the sequencer's
``ack_rdata[14]`` into the scan input of ``u_gold0.x1[16]`` in ingest
(+8.7 ps). The capture clock passes the Gold generator's clock gate and
arrives 23.7 ps after the launch clock. Clock to output is 32.8 ps and the
wire 0.2 ps; uncertainty takes 8 ps, hold 6.6 ps, and reconvergence gives
back 14.0 ps. It is the same path in shift mode at FF and the worst hold
at SS (+27.1 ps). The hold slack is 0.1 ps under that of r11. The flow repairs
to 10 ps on its own estimates (its final report gives +10.0 ps), and the
sign-off extraction takes the rest from this hop, which crosses from one
leaf to another at the end of a leaf group.

The ECO stage read the sign-off parasitics (setup +23.6 ps, hold +8.7 ps),
found nothing failing and an empty edit list, and passed the database on
unchanged. A trial with three edits on cluster 0 (a spare buffer's input
on a live net, a spare inverter's output on a new net) routed the three
nets in 25 s. Repairing hold at FF up to the flow's 10 ps was tried as
well and took 872 buffers (11.4 ps after, on the old parasitics of the
touched nets), so the stage repairs only what fails.

The own checks on this layout: floorplan (456 spare cells in 38 clusters,
1.00% of the placed cells), scan shift on the placed and on the final
netlist (13 of 13), clock tree and Vt, feeds (the committed points match
the routed grid) and equivalence of the placed netlist all pass.

Mutant proof limits
===================

The mutant check was run alone twice on the same sources, with patience 3
and 30. Both gave the same limits: 20 s of CPU for the output proof and
16 s for the set-aside analysis (``prlimit --cpu`` in
``mutants/proofs/*.log.cmd``), and the same five survivors. The analysis
of survivors 2, 12 and 14 was still running when stopped (ABC at 14.1 s,
11.7 s and 11.6 s of its own time), that of 20 stopped at 1.4 s, and the
proof of all five printed nothing before its limit. For survivor 21 the
analysis found a change in frame 28 from a start without reset. tb/pending
gives each survivor's cause.

Not checked
===========

The whole sign-off (function, logic, decks, faults) was not run on this
layout here; the closing run does that. The ECO trial edit was routed but
not judged by the sign-off.

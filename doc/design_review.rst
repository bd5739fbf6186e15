=========================
ITRIA-CE design review
=========================

The plan was reviewed against the statement of work before design work
began. The review worked concrete cases through the plan and recomputed its
budgets, and a second reading of the plan, in which nothing was run, added
the cases S1 to S5.

1. Findings
===========

Each fault found is listed below with its failing case, its severity, the
fix now in the specification and the run or script that covers it. A
serious fault gives a wrong result, misses a target or breaks a neighbour,
and a minor one leaves a behaviour unstated.

+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by             |
+=====+======================================+==========+======================================+========================+
| R1  | Ingest writes and solver reads meet  | Serious  | Solver reads win. Ingest writes a    | workload, stalls       |
|     | on the single-port pilot buffers.    |          | whole word every second beat and     |                        |
|     | Once the ring is full, each freed    |          | drops pil_ready for a cycle when it  |                        |
|     | slot is refilled in a 48-beat burst  |          | loses the port. The solver loads the |                        |
|     | just as the next window is needed,   |          | next window during the last tone of  |                        |
|     | so a full-band symbol takes about    |          | a pass.                              |                        |
|     | 23,200 cycles against the limit of   |          |                                      |                        |
|     | 20,000.                              |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R2  | One threshold suits one group size   | Serious  | The threshold is THRESH x noise x n  | partial, thresh_tie    |
|     | only. Set for 24 pilots it is four   |          | for the n = 6, 12, 18 or 24 pilots   |                        |
|     | times too high for the 6 pilots of a |          | despread (specification, section     |                        |
|     | 1-PRB edge group, so an interferer   |          | 2.4).                                |                        |
|     | at 0 dB SNR is missed in PRB 272.    |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R3  | With Rel-16 scrambling per CDM       | Serious  | Two Gold generators, started from    | cinit                  |
|     | group, group 1 uses the other nSCID. |          | CINIT0 and CINIT1.                   |                        |
|     | One c_init for both groups           |          |                                      |                        |
|     | descrambles every odd subcarrier     |          |                                      |                        |
|     | wrongly, and ports 2 and 3 are lost. |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R4  | Without a group index the sink       | Serious  | est_*_group on both streams. Each    | scattered              |
|     | places the interferer estimates of   |          | symbol closes on each stream with    |                        |
|     | group 2 on PRBs 4 to 7 when group 1  |          | one last beat, an empty one where    |                        |
|     | has none. A symbol with no           |          | needed (specification, section 2.8). |                        |
|     | interferer sends nothing, so its end |          |                                      |                        |
|     | is not seen.                         |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R5  | The solver idles in mid-symbol while | Serious  | BUSY spans the symbol, and table     | busy_writes            |
|     | it waits for detection, so a table   |          | accesses while busy end with         |                        |
|     | write allowed while it is idle lands |          | apb_pslverr. Settings are captured   |                        |
|     | between two groups or meets its      |          | at the symbol start. A write         |                        |
|     | first read. The model cannot predict |          | accepted while idle holds off the    |                        |
|     | the outcome.                         |          | next first solve until it reaches    |                        |
|     |                                      |          | the macro.                           |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R6  | A lane flop behind a gate that stays | Serious  | Clock gates are held open while      | four-state reset       |
|     | closed through the synchronous reset |          | their domain is in reset, and a      | simulation, reset_core |
|     | keeps its power-up value, makes a    |          | reset lasts at least 8 cycles with   |                        |
|     | spurious estimate write and shifts   |          | the clock running.                   |                        |
|     | the estimate ring.                   |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R7  | pil_ready and the estimate valids    | Serious  | Superseded by the fix of S2. The     | reset_core             |
|     | come from flops with a synchronous   |          | handshake flops clear on the first   |                        |
|     | reset and stay high up to two edges  |          | edge that sees the synchronised      |                        |
|     | after rst_n falls, so logic under    |          | reset, and the logic behind them one |                        |
|     | reset accepts a beat.                |          | cycle later.                         |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R8  | The bridge cannot see rst_n. The     | Minor    | rst_n is synchronised into pclk, and | reset_core, reset_apb  |
|     | first access after the release may   |          | accesses fail while that copy is     |                        |
|     | still fail, and a table write in     |          | asserted. Both outcomes are stated   |                        |
|     | flight at the fall reports an error  |          | in the interface description,        |                        |
|     | although it may have written.        |          | section 3.                           |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R9  | The LLR valid flags have no reset    | Minor    | The flush time is stated per         | reset_core (LLR part), |
|     | and need two cycles per instance to  |          | instance. The memory wrappers hold   | scan shift simulation  |
|     | flush. Scan shift writes random data |          | chip enable and write enable low     |                        |
|     | into the memories through scan-flop  |          | while scan_mode is 1.                |                        |
|     | write enables.                       |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R10 | Measured from the first pilot, every | Serious  | symbol_cycles is the mean spacing of | workload               |
|     | symbol after the first takes at      |          | the last estimates of consecutive    |                        |
|     | least 20,592 cycles, because the     |          | symbols, over three back-to-back     |                        |
|     | next symbol enters while four groups |          | full-band symbols.                   |                        |
|     | of the previous one are still to be  |          |                                      |                        |
|     | solved.                              |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R11 | Stage 2 of the north instance drives | Serious  | Minimum delays of 0 on both LLR      | pair boundary timing   |
|     | stage 1 of the south one over about  |          | sides, so each block repairs hold    | comparison (hold at    |
|     | 2 um, with 5% OCV on two unshared    |          | against a neighbour that adds no     | FF, setup at SS),      |
|     | trees. A minimum input delay of 407  |          | delay. The port registers are held   | clock tree check       |
|     | ps would show 400 ps of hold slack   |          | near the mean clock arrival.         |                        |
|     | and repair nothing.                  |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R12 | With 5% OCV on a 300 ps tree,        | Serious  | Views are written for each corner    | pair boundary timing   |
|     | derating the views like the          |          | with the sign-off derates inside the | comparison (SS, TT,    |
|     | netlists, or twice, moves each       |          | block, and the pair run adds none.   | FF)                    |
|     | boundary arc by 15 to 18 ps, beyond  |          |                                      |                        |
|     | the 10 ps allowed.                   |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| R13 | A block that takes the whole 3% (21  | Serious  | The block grid is sized for 2% and   | signoff ir with        |
|     | mV) leaves nothing for the modem     |          | fed at the M8 crossings. The         | sources at the M8      |
|     | grid on M8 and M9, whose drop adds   |          | integration notes give the M8 pitch, | crossings, held to 2%  |
|     | to its own.                          |          | the current per feed and the 1% left |                        |
|     |                                      |          | to the modem. The limit stays at 3%. |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S1  | The first pilot of the next symbol   | Serious  | A descriptor queued for each group   | workload, active_sets  |
|     | overwrites the only shadow set while |          | carries its active sets, served mask | (SERVED and NPRB       |
|     | groups of the previous symbol are    |          | and PRB count through the solver and | changed between back-  |
|     | still being solved and sent, so      |          | the estimate ring to the stream      | to-back symbols)       |
|     | these use the new served set and PRB |          | readers (specification, section      |                        |
|     | count.                               |          | 5.3).                                |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S2  | Gating the handshake outputs with    | Serious  | rst_n is synchronised for assertion  | reset_core, four-state |
|     | the asynchronously asserted reset    |          | and release. The handshake flops     | reset simulation       |
|     | changes them at any moment, inside   |          | clear on the first clk edge that     |                        |
|     | the setup window of the neighbours.  |          | sees it, and the logic behind them   |                        |
|     |                                      |          | one cycle later (specification,      |                        |
|     |                                      |          | section 4.1).                        |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S3  | A legal rst_n pulse of 8 clk cycles  | Serious  | The pclk copy of rst_n clears the    | reset_core, reset_apb  |
|     | is shorter than a pclk period, so an |          | request, and after a reset that sets |                        |
|     | APB request raised before the reset  |          | the fence the core ignores requests  |                        |
|     | can be taken as a new one after it.  |          | until the release of that copy is    |                        |
|     |                                      |          | synchronised back. A pulse that      |                        |
|     |                                      |          | starts while the core still sees an  |                        |
|     |                                      |          | earlier copy may set no fence, and a |                        |
|     |                                      |          | write then refused may have taken    |                        |
|     |                                      |          | effect (specification, section 4.1). |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S4  | Advancing the Gold sequence ahead of | Serious  | c_init is captured at the accepted   | cinit (CINIT changed   |
|     | pil_first uses the old c_init, so a  |          | pil_first beat, which waits in the   | between back-to-back   |
|     | symbol whose CINIT0 or CINIT1 was    |          | skid buffer with pil_ready low while | symbols), workload     |
|     | changed is descrambled with the      |          | both generators advance (at most 500 |                        |
|     | previous value.                      |          | cycles). The ring buffers hide the   |                        |
|     |                                      |          | stall in the cases of specification  |                        |
|     |                                      |          | section 3.3, and otherwise it can    |                        |
|     |                                      |          | add to the spacing of symbols.       |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S5  | Nothing says what becomes of the     | Minor    | After the reset ENABLE is 0, and     | reset_core             |
|     | rest of a symbol that rst_n          |          | beats are discarded until software   |                        |
|     | interrupts.                          |          | sets ENABLE and a pil_first beat     |                        |
|     |                                      |          | arrives (specification, section      |                        |
|     |                                      |          | 3.1).                                |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+


The change from eight to ten lanes (specification, section 5.4) was
reviewed in the same way, with the requirements and the plan only. The
schedule arithmetic held (252 cycles for a four-PRB group, one coefficient
read per cycle, at most two estimate writes for one antenna in a step). The
faults found between the solver and its neighbours are listed below.

+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by             |
+=====+======================================+==========+======================================+========================+
| T1  | Readers that take the read slots in  | Serious  | A reader takes every read slot that  | schedule, workload     |
|     | turn get two of six each once the    |          | the other does not want, and sends   |                        |
|     | writes take two. With all four ports |          | both ports of a word from one read:  |                        |
|     | on one stream a group puts 96 beats  |          | 48 reads a group against 168 free    |                        |
|     | out but gets 84 reads in its 252     |          | slots (specification, section 5.2).  |                        |
|     | cycles, so groups space at 288 and   |          |                                      |                        |
|     | the gain of the two lanes is lost.   |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| T2  | Handshake outputs gated with the     | Serious  | Already fixed in the design (S2):    | reset_core, four-state |
|     | asynchronously asserted reset can    |          | the handshake flops clear on the     | reset simulation       |
|     | fall inside the sink's setup window. |          | first clk edge that sees the         |                        |
|     |                                      |          | synchronised reset.                  |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| T3  | The classes read the last tones of a | Serious  | A group's solve starts only when its | schedule, pilot buffer |
|     | group within a few cycles of its     |          | detection has ended and ingest has   | port check             |
|     | detection ending, while ingest's     |          | written its last pilot word          |                        |
|     | write of the last pilot word can     |          | (specification, section 5.4).        |                        |
|     | still be waiting for the port, so    |          |                                      |                        |
|     | the last tones are solved with the   |          |                                      |                        |
|     | word left by the group five before.  |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| T4  | Reloading a whole window at a change | Serious  | Each window is an eight-entry ring   | workload, stalls       |
|     | of class needs eight reads in a      |          | that keeps the pilots consecutive    |                        |
|     | six-cycle step, so the solver stalls |          | classes share and loads an entry as  |                        |
|     | two cycles a reload and pil_ready    |          | soon as its last tap has been issued |                        |
|     | stays low for eight.                 |          | (specification, section 5.4).        |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| T5  | The stream order was stated nowhere, | Minor    | The order is stated (specification,  | every run              |
|     | so a reordered schedule could not be |          | section 2.8), and a reader starts a  |                        |
|     | checked against it.                  |          | group only after all of it is        |                        |
|     |                                      |          | written.                             |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+


Release 1.1 adds the pilot peak flag as a metal-only change on the spare
cells of the 1.0 layout (specification, section 6.1). It was reviewed in
the same way, with the requirements and the plan only. The faults found in
the function and in the ECO are listed below.

+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by             |
+=====+======================================+==========+======================================+========================+
| E1  | With the 1.1 edits in the edit list  | Serious  | The edit list of 1.0 stays empty and | make signoff, with the |
|     | of the 1.0 ECO stage, make rebuilds  |          | unchanged. Release 1.1 has its own   | 1.0 configuration      |
|     | 1.0 as 1.1. Its equivalence check    |          | edit list, flow variant and output   | unchanged (record and  |
|     | then fails at u_seq.ack_rdata[1] and |          | folder, and its frozen start is the  | rebuilt checks pass)   |
|     | ack_error, the committed 1.0 views   |          | final layout of 1.0 (specification,  | and the 1.1            |
|     | no longer match, and the             |          | section 6.1).                        | configuration (frozen  |
|     | frozen-layout comparison starts from |          |                                      | check passes)          |
|     | the ECO result and compares the      |          |                                      |                        |
|     | layout with itself.                  |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| E2  | Edits copied from a resynthesised    | Serious  | The patch is written by hand on the  | ECO run record with    |
|     | cone, for a flag on output           |          | 1.0 netlist and taps existing nets.  | the spares used per    |
|     | saturation, pull in all twenty       |          | The spares it needs are counted      | cluster, frozen goals  |
|     | 18-bit rounding chains, several      |          | cluster by cluster before the RTL    | of zero cells added,   |
|     | hundred gates, against 456 spares    |          | change is fixed. The resynthesised   | removed, moved and     |
|     | with one XOR2 and one flip-flop per  |          | netlist serves only as the reference | resized                |
|     | cluster, so the goal of adding no    |          | of the equivalence check.            |                        |
|     | cells fails. The registers that      |          |                                      |                        |
|     | change are u_seq.ack_rdata[1] and    |          |                                      |                        |
|     | u_seq.ack_error in clk, not the read |          |                                      |                        |
|     | data in pclk.                        |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| E3  | A flag on output saturation is never | Serious  | The flag detects pilot peaks in the  | peak, testbench checks |
|     | set with the least-squares table     |          | input register of ingest (a value of | against the model,     |
|     | that software loads. The six weights |          | at least 1024 or at most -1025),     | with pilots just below |
|     | of a tone sum to about 290 in        |          | where gain control can act and the   | and at the bound, per  |
|     | magnitude, so a full-scale pilot     |          | path to the sequencer is short       | antenna, on I and on Q |
|     | gives at most about 4,600 against    |          | (specification, sections 3.4 and     |                        |
|     | 32,767, and the flag tells gain      |          | 5.6).                                |                        |
|     | control nothing.                     |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| E4  | The new flag flip-flop is stitched   | Serious  | The ECO writes its own chain list,   | scan shift simulation  |
|     | into a chain of length L. A scan     |          | and the 1.1 scan check reads it. The | of every chain on the  |
|     | check that reads the 1.0 chain list  |          | new flip-flop follows a flip-flop on | 1.1 netlist, hold at   |
|     | expects L bits, but the chain now    |          | the same clock tree leaf.            | FF in shift mode       |
|     | has L + 1, and SDFHx1 gives QN only, |          |                                      |                        |
|     | so every bit through it arrives a    |          |                                      |                        |
|     | cycle late and inverted. The worst   |          |                                      |                        |
|     | hold of 1.0 (+8.7 ps at FF) is       |          |                                      |                        |
|     | already a shift hop between clock    |          |                                      |                        |
|     | leaves, and each cluster has one     |          |                                      |                        |
|     | BUFx4, so a new hop between leaves   |          |                                      |                        |
|     | can fail hold with a single buffer   |          |                                      |                        |
|     | to repair it.                        |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+


Release 1.2 lowers the power of the 1.1 design with clock gates in front of
the memories and of register banks, and a new layout (specification,
sections 6.2 and 7). It was reviewed in the same way, and the faults found
are listed below.

+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by             |
+=====+======================================+==========+======================================+========================+
| P1  | An upper gate on the detector can    | Serious  | No gate is placed above a unit       | equivalence proof of   |
|     | open at the earliest on ingest's     |          | (specification, section 7.3). Every  | the 1.2 RTL against    |
|     | registered first-pilot flag. With    |          | new gate is enabled by the union of  | 1.1, port traces of    |
|     | the detector's copy of the threshold |          | the load conditions of the registers | the locked and         |
|     | multiple under that gate, the copy   |          | behind it, listed with their first   | directed runs against  |
|     | is taken a cycle late, and an APB    |          | edge in section 7.2, so the copies   | 1.1                    |
|     | write in exactly that cycle applies  |          | of THRESH and SERVED are taken on    |                        |
|     | to the current symbol in 1.2 but not |          | symbol_fire as in 1.1. The 1.2 RTL   |                        |
|     | in 1.1. The 1.1 testbench never      |          | is proved equal to the 1.1 RTL       |                        |
|     | writes in that cycle, so both        |          | register by register with each gate  |                        |
|     | releases pass and their port traces  |          | taken as the load enable of its      |                        |
|     | agree, and a mutant of the enable    |          | registers, and a directed testbench  |                        |
|     | survives.                            |          | of 1.2 writes THRESH and SERVED on   |                        |
|     |                                      |          | each edge around a symbol start.     |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| P2  | New gates above the macros and a     | Serious  | The clock arrival at the port        | own clock arrival      |
|     | rebuilt tree move the insertion      |          | registers of each interface is       | check on both layouts, |
|     | delay within the 350 ps limit, for   |          | compared with 1.1 at SS and FF, and  | comparison of the 1.1  |
|     | example from 239 to 280 ps. The      |          | every boundary arc of the 1.2 views  | and 1.2 views and LEF  |
|     | modem's tree is balanced to 1.1, so  |          | with 1.1's. The release layout       |                        |
|     | the port registers would clock 40 ps |          | misses both: its tree, built anew,   |                        |
|     | later. llr_out would keep 367 of its |          | reaches the port registers up to 22  |                        |
|     | neighbour's 407 ps, est_* would lose |          | ps later at SS, and the estimate     |                        |
|     | the same, and an earlier clock would |          | outputs' arcs moved with the routes  |                        |
|     | cost the neighbour's hold at FF,     |          | of their long wires. Both misses are |                        |
|     | where the minimum delay is 0. A      |          | listed open with their figures, and  |                        |
|     | comparison of the LEF alone catches  |          | 1.2 must be timed at the top with    |                        |
|     | none of this.                        |          | its own views.                       |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| P3  | The goal needs 19.15 mW less         | Minor    | Each memory drew 3.43 to 3.45 mW in  | specification, section |
|     | instance power. The memory saving    |          | the 1.1 table, because the clock-pin | 7.4, and the 1.2 run   |
|     | was taken from the plain mean of the |          | energy of the three memory views is  | records with the       |
|     | nine duties, which the plan did not  |          | the same, so the plain mean holds    | saving of each step    |
|     | justify, and the logic share of      |          | (about 17.9 mW). The saving of each  |                        |
|     | about 1.3 mW had no named source,    |          | step was estimated from the 1.1      |                        |
|     | with 0.4 mW of flip-flop power       |          | instance table by unit and class and |                        |
|     | unassigned.                          |          | then measured on the 1.2 layout.     |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| P4  | The targets of 1.0 and 1.1 included  | Minor    | The 1.2 configuration carries the    | 1.0 and 1.1 rebuilt    |
|     | the goals of 1.1 against the 1.0     |          | locked limits, the targets of the    | unchanged in the 1.2   |
|     | layout (no cell added, removed,      |          | statement of work and STATUS.PEAK,   | release run,           |
|     | moved or resized), which a new       |          | with no frozen table. The constraint | constraint files       |
|     | layout fails by construction. Clock- |          | files stay those of 1.1, and the     | unchanged              |
|     | gating checks written into the       |          | timer takes the clock-gating checks  |                        |
|     | shared constraint files would change |          | from the Liberty of the gate cells.  |                        |
|     | the rebuild of 1.0, and a query that |          |                                      |                        |
|     | names the new gates matches nothing  |          |                                      |                        |
|     | in the 1.0 netlist, which the flow   |          |                                      |                        |
|     | rules fail.                          |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+


Release 1.3 is the 1351.68 MHz grade of the 1.2 design (specification,
section 6.3). It was reviewed in the same way, and the faults found are
listed below. These rows S1 to S4 are those of release 1.3.

+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by             |
+=====+======================================+==========+======================================+========================+
| S1  | The grade lets a symbol's last       | Serious  | Streams and APB transfers are        | transfer traces of 1.2 |
|     | estimate come up to 16 cycles later, |          | compared transfer by transfer, in    | and 1.3 over the       |
|     | and BUSY falls with the closing      |          | order and value, with a STATUS read  | locked and directed    |
|     | beat, so APB transfers after a close |          | that returns BUSY allowed to repeat. | runs, seen failing on  |
|     | may start a pclk cycle later and a   |          | Only the LLR bus is compared in      | a changed beat and on  |
|     | STATUS poll may read BUSY once more. |          | every cycle, and the lateness of     | a third LLR stage      |
|     | A comparison of APB in every cycle   |          | each symbol's last estimate is       |                        |
|     | then fails a correct design.         |          | measured.                            |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S2  | A register on the path from the      | Serious  | A register on an operand or data     | locked testbench bit-  |
|     | pilot read registers to the window   |          | path gets its twin on the tags and   | exact at 739.8 ps with |
|     | rings delays the window load by one  |          | control that travel with it, and no  | the symbol spacing     |
|     | edge. The tap issued in the cycle    |          | register may cost a cycle between    | figure, directed run   |
|     | after its load, the normal case at   |          | passes. In 1.3 no register was added | passes_back_to_back    |
|     | the start of a pass, then reads the  |          | in the solver, since synthesis at    |                        |
|     | old word.                            |          | 739.8 ps meets its paths (section    |                        |
|     |                                      |          | 6.3 of the specification).           |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S3  | With the limits of 1.3 alone the IR  | Serious  | The floorplan of 1.2 is kept, grid,  | feed check on the 1.3  |
|     | check feeds each rail over its whole |          | supply pins and feed points          | DEF, sign-off IR drop  |
|     | M7 pins and reads low. With the 1.2  |          | included, and the 1.3 configuration  | at the 1.3 power, LEF  |
|     | feed points and a moved grid the     |          | includes the feed points. No macro   | of 1.3 against 1.2     |
|     | points miss the straps, and moved M7 |          | moves.                               |                        |
|     | straps change the supply pins of the |          |                                      |                        |
|     | LEF.                                 |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| S4  | A block closed with +5 ps of hold at | Medium   | Hold at FF is at least +6 ps in both | sign-off timing        |
|     | FF can show -1 ps in the modem's     |          | modes.                               | figures, pair timing   |
|     | flat timing, which finds a block's   |          |                                      | on the 1.3 views       |
|     | hold 4 to 6 ps worse.                |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+


Release 1.4 is the 1.2 block in a 162.0 um high outline (specification,
section 6.4). It was reviewed in the same way, and the findings are listed
below. These rows A1 to A4 are those of release 1.4.

+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by             |
+=====+======================================+==========+======================================+========================+
| A1  | At 108.0 um wide the rows beside the | Serious  | The die keeps the aspect of 1.0, at  | trial run record r29   |
|     | macros and halos hold 1.2's final    |          | most 112.0 um wide (18,150 um2, rows | with its congestion    |
|     | cells at about 72%, and the scan-    |          | about 68% full). A trial of the 1.2  | map, route reports,    |
|     | swapped netlist fills about 63% of   |          | netlist in the outline through       | sign-off DRC           |
|     | the rows at global placement, above  |          | global route came first, with a      |                        |
|     | the 0.62 density that the 1.2        |          | density derived from the row area.   |                        |
|     | settings inherit, so placement       |          | No overflow at global route is the   |                        |
|     | stops.                               |          | aim, and the route ends with no DRC. |                        |
|     |                                      |          | Input port hold cells are not an     |                        |
|     |                                      |          | area cause.                          |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| A2  | The floorplan check holds 52%        | Medium   | The 1.4 floorplan check holds the    | 1.4 floorplan check in |
|     | starting utilisation within 3%, so   |          | derived 62.9% (ten M8 pitches high,  | CI, seen failing on    |
|     | the 1.4 check fails at 63%, and made |          | the aspect of 1.0) within 3%. The    | the outline of 1.2;    |
|     | only reported it would hold nothing. |          | 52% of the requirements is not met   | the miss is listed     |
|     |                                      |          | by 1.4 and is listed as a miss.      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| A3  | No 1.4 miss could be listed against  | None     | The locked list allows any item,     | lock check             |
|     | the project's list of misses.        |          | with its figure and cause, for a     |                        |
|     |                                      |          | release after 1.1.                   |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+
| A4  | Keeping the full CI set of 1.3 and   | Medium   | CI gives its full set to 1.4 and     | CI run time, release   |
|     | adding the 1.4 synthesis, placement, |          | runs the 1.3 testbench at 739.8 ps   | run record             |
|     | proof and early sign-off puts CI     |          | alone. make signoff is planned at    |                        |
|     | well over its 20-minute aim, and a   |          | about four hours.                    |                        |
|     | fifth release takes make signoff to  |          |                                      |                        |
|     | about four hours.                    |          |                                      |                        |
+-----+--------------------------------------+----------+--------------------------------------+------------------------+

2. Coverage
===========

Single names such as workload or reset_core are runs of the self-checking
testbench. The testbench of 1.1 runs scattered inside active_sets, and its
run peak takes the place of scattered. The four-state reset simulation, the scan shift simulation, the
clock tree check and the pair boundary timing comparison are the project's
own scripts. signoff ir is the static IR check of the sign-off command, run
with its sources at the crossings with the M8 straps (floorplan and
clocking description, section 8.4). The ECO run record is the record of
the 1.1 ECO run in the runs table. The frozen check and its goals belong to
the 1.1 configuration of the sign-off command, which compares the 1.1
layout with the final layout of 1.0. The equivalence proof of the 1.2 RTL
against 1.1, the port traces of the two RTLs, the clock arrival check and
the comparison of views are own scripts of release 1.2. The transfer
traces of the 1.2 and 1.3 RTL, the feed check and the LEF comparison of
1.3 are own scripts of release 1.3, and passes_back_to_back is a run of
its directed testbench. The floorplan check of 1.4 is the own floorplan
check with the targets of the 1.4 outline. A finding is closed when the runs that cover it
pass in a full sign-off build.

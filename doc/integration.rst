================================
ITRIA-CE integration notes
================================

ITRIA-CE is a flat ASAP7 hard macro that detects DMRS ports and estimates
the channel of one component carrier at 1228.8 MHz. The modem places four
instances in a column, north over south, one per component carrier, and
the 265-bit LLR bus from the demapper to the LDPC decoder passes through
each of them in two register stages. Pilots and APB enter on the west
edge, estimates leave on the east edge, and the LLR bus enters on the north
edge and leaves on the south edge.

The figures below are those of the ten-lane layout built in run r10 and of
the sign-off runs r11 and r12 on it. The clean build of run r13 gave the
same layout. The released layout (run r16) adds spare cells and orders the
scan chains by clock leaf, and its outline, pins and feed points are the
same. The views, their clock insertion and the pair timing of sections 9
and 10 are those of r16, where the power is 72.2 mW as reported and
49.2 mW with the memories counted once (estimates). Each table names the
run that made its figures. Figures that
rest on the typical-only memory models are estimates and are marked as
such (section 8). The outline is derived in the floorplan and clocking
description, section 1.3.

1. Outline and placement
========================

The physical figures of one instance are listed below. Coordinates count
from the lower left corner of the die.

=========================  ============================================  ===========
Item                       Value                                         Run
=========================  ============================================  ===========
Die                        123.120 x 178.200 um                          r10
Core                       (1.080, 1.350) to (122.040, 176.850) um       r10
Instance pitch in column   178.2 um, eleven M8 pitches of 16.2 um        r10
Column of four             123.12 x 712.8 um                             r10
Orientation                R0 for every instance                         fixed
Signal layers              M1 to M7, with M8 and M9 left to the chip     r12
Obstruction                M1 to M7 over the whole die (LEF abstract)    r11
Pins                       226 west, 282 east, 265 north, 265 south      r10
Supply pins                M7 straps, eleven VDD and twelve VSS          r10
=========================  ============================================  ===========

The instances of a column abut with no channel between them. Each is placed
in R0 at the same x, and their origins are 178.2 um apart in y, so the
south edge of one instance lies on the north edge of the next. The lowest
origin must lie on the modem's M8 grid as section 2 gives it, so that every
instance sees the same feed points. An instance must not be mirrored,
because its north and south pins would then no longer meet.

The LLR pins are on M5, on every third M5 track (0.144 um), at the same x
on the north and south edges. The pins of the north edge are the inputs
and those of the south edge the outputs, in the order listed below.

=====================  ===================  =========================
North pin              South pin            x (um)
=====================  ===================  =========================
llr_in_data[i]         llr_out_data[i]      6.396 + 0.144 i
llr_in_tag[j]          llr_out_tag[j]       43.260 + 0.144 j
llr_in_valid           llr_out_valid        44.412
=====================  ===================  =========================

Each south pin of an instance therefore touches the north pin of the same
bit in the instance below, with no routing between them. The demapper
above the top instance and the decoder below the bottom one must bring
their LLR pins to the same x and layer, or route to them. In the layout
every south pin matches its north partner in offset and layer, and two
instances placed by abutment touch on all 265 pins (run r11).

2. Supply feeds
===============

The supply pins of the block are its M7 straps, 0.544 um wide, which run
over the full core height from y = 1.35 um to 176.85 um. The modem's M8
straps must cross them from east to west at 16.2 um for each net, and every
crossing of two straps of the same net is a feed point. The feed points are
listed below. They were written from the routed grid of r10 into the
sign-off configuration, and a make target fails when they no longer match
the grid.

=====  ==========================  ============================  ===========
Net    M7 strap centre x (um)      M8 strap centre y (um)        Feed points
=====  ==========================  ============================  ===========
VDD    4.168 + 10.8 n, n = 0..10   4.05 + 16.2 m, m = 0..10      121
VSS    3.080 + 10.8 n, n = 0..11   12.15 + 16.2 m, m = 0..10     132
=====  ==========================  ============================  ===========

The static drop may reach 3% (21 mV) of the 0.7 V supply on each rail.
Because the drops of the block grid and the modem grid add, 2% (14 mV) is
given to the block grid and 1% (7 mV) to the modem grid, from the bumps to
the feed points. The drop of the block grid with ideal sources at the 253
feed points is listed below.

=====  ================  ==========  ===================
Rail   Worst drop        Share       Run
=====  ================  ==========  ===================
VDD    6.16 mV, 0.88%    14 mV, 2%   r12, estimate
VSS    6.07 mV, 0.87%    14 mV, 2%   r12, estimate
=====  ================  ==========  ===================

The drop was computed at the sign-off power of 71.6 mW, which counts the
memories twice (section 7), so it is an upper bound for this layout. The
grid and its IR analyses are described in the floorplan and clocking
description, section 8.

3. Clocks
=========

The clock pins and what they need are listed below.

=====  ======================  ======================================================
Pin    Frequency               Requirement
=====  ======================  ======================================================
clk    1228.8 MHz (813.8 ps)   middle of the west edge (y = 89.244 um), 100 MHz in
                               scan shift
pclk   100 MHz                 upper west edge with the APB pins, no phase relation
                               to clk
=====  ======================  ======================================================

Both trees start at their pins. The port budgets of section 6 count from
the mean clock arrival at the registers of the block. That mean, and the
largest distance of a port register from it, are listed below for each
corner (sign-off run r12, functional mode, routed netlist with extracted
parasitics).

=================  ========  ==================  =========  ===================  =============
Corner             clk mean  clk port registers  pclk mean  pclk port registers  Liberty views
=================  ========  ==================  =========  ===================  =============
SS, 0.63 V, 100 C  224.5 ps  within 10.2 ps      86.9 ps    within 2.9 ps        to be filled
TT, 0.7 V, 25 C    164.9 ps  within 7.1 ps       62.7 ps    within 2.5 ps        to be filled
FF, 0.77 V, 0 C    131.6 ps  within 7.2 ps       48.8 ps    within 2.5 ps        to be filled
=================  ========  ==================  =========  ===================  =============

The chip tree must reach the clk pin of each instance that much earlier
than the registers of its neighbours, the instances above and below it
included, so that the mean arrivals match. At SS the largest insertion
delay of clk is 245.3 ps and its skew over all registers 36.7 ps (own
clock check, run r11), against limits of 350 ps and 80 ps. The Liberty
views time every arc from the clock pin, so the insertion delay is held
inside their arcs. The clk and pclk arrivals that each view implies are
not yet recorded and are to be filled from the view run.

4. Resets, programming and scan
===============================

The requirements on the reset pins are listed below.

=======  ==============================================================
Pin      Requirement
=======  ==============================================================
rst_n    asynchronous at the pin, low for at least 8 clk cycles with
         clk running. pclk must run as well, because the APB side takes
         its own copy of rst_n.
presetn  asynchronous at the pin, low for at least 2 pclk cycles with
         pclk running
=======  ==============================================================

After power-up the block is brought into use by the steps listed below, in
this order. Both clocks run throughout.

====  ===================================================  =====================================================
Step  Action                                               Condition
====  ===================================================  =====================================================
1     Assert rst_n and presetn, then release them.         Low for at least the times listed above.
2     Wait for the APB side to leave reset.                Until two to four pclk edges after rst_n rises, and
                                                           up to five after a pulse shorter than one pclk
                                                           period (up to seven where the synchronisers resolve
                                                           late), every access ends with apb_pslverr and has no
                                                           effect, except as specification 4.1 gives for a core
                                                           reset. After a pulse that started while the core
                                                           still saw the copy of an earlier one, a write whose
                                                           edge P (interface description, section 1.4) is the
                                                           first pclk edge after rst_n rises, or the second
                                                           where the synchroniser resolves late, may have taken
                                                           effect. The bridge starts no transfer for 3 pclk
                                                           cycles after presetn rises. An access refused in
                                                           this time is repeated.
3     Write NPRB, START_PRB, CINIT0, CINIT1, SERVED and    The order is free. A write of NPRB with 0 or a value
      THRESH.                                              over 273 ends with apb_pslverr and has no effect.
4     Write COEF[0] to COEF[215].                          Only while STATUS.BUSY is 0, which holds after a
                                                           reset. Words 216 to 255 are not read by the solver.
5     Set CTRL.ENABLE.
6     Send the first pilot beat of a symbol, with          Beats before it are taken and discarded.
      pil_first set.
====  ===================================================  =====================================================

A symbol captures its settings when its first beat is accepted, so a
register write takes effect at the first symbol whose first beat is accepted
after the write has reached the register (interface description, section
1.4). A COEF access while STATUS.BUSY is 1 ends with apb_pslverr and has no
effect. A COEF write in the same cycle as a pil_first beat is done, and the
first solve of the symbol waits for it.

A core reset alone clears the datapath, the ring pointers and the register
file, so CTRL.ENABLE returns to 0, but it keeps the contents of the
memories. Software then repeats steps 2, 3 and 5, and writes again any COEF
word whose write was in progress when rst_n fell. pil_ready and the
estimate valids go low on the first clk edge that sees the synchronised
reset, the third or fourth edge after rst_n falls, and a beat on that edge
still transfers.

An APB reset alone clears only the bridge. A transfer already passed to the
core (specification, section 4.2) completes there and its acknowledge is
discarded. A master that is not reset with the bridge sees its access
restarted, so a write in it may be done twice. Neither reset touches the LLR
bus (section 5).

In scan shift scan_en and scan_mode are 1, both clocks run at 100 MHz,
scan_mode holds both synchronised resets inactive and opens every clock
gate, and the memories are held disabled. There are twelve chains. Chains
0 to 10 hold the clk flops, 961 or 962 each, and chain 11 holds the 87
pclk flops (run r11). Every scan flop has only an inverting output, so a
chain of odd length inverts.

5. LLR bus
==========

Each instance passes the LLR bus on in exactly two clk cycles, unchanged,
so a column of four adds eight cycles between the demapper and the
decoder. The LLR stages have no reset and ignore both resets, so resetting
one estimator does not break the chain. After power-up their valid flags
are unknown. Two cycles of llr_in_valid low flush one instance, and the
demapper must hold llr_in_valid low for eight cycles to flush a column of
four down to its bottom instance.

6. Port budgets
===============

Port budgets count from the mean clock arrival at the registers of the
block (section 3). The functional budgets, which the neighbours must leave
to the block, are listed below. Every minimum delay is 0. The sign-off
timing drives every input with a BUFx4_ASAP7_75t_L.

====================================  =====  =========  ==========  =====  ==========================
Ports                                 Clock  Input max  Output max  Load   Neighbour
====================================  =====  =========  ==========  =====  ==========================
llr_in_*, llr_out_*                   clk    407 ps     407 ps      4 fF   demapper, decoder, abutted
                                                                           instances
pil_data, pil_valid, pil_first,       clk    366 ps     366 ps      10 fF  pilot source
pil_noise, pil_ready
est_srv_*, est_int_*                  clk    326 ps     326 ps      10 fF  MIMO and
                                                                           interference-rejection
                                                                           detectors
apb_*                                 pclk   5 ns       5 ns        10 fF  APB interconnect
rst_n                                 clk    407 ps                        reset controller
presetn                               pclk   407 ps                        reset controller
scan_en, scan_mode, scan_in[0..10],   clk    407 ps     407 ps      10 fF  test controller
scan_out[0..10]
scan_in[11], scan_out[11]             pclk   407 ps     407 ps      10 fF  test controller
====================================  =====  =========  ==========  =====  ==========================

The path from rst_n or presetn to its first synchroniser stage is also
bounded to one clk period (813.8 ps) without clock latency, and has no
hold check. In scan shift every port has 5 ns in and out of a 10 ns
period. In run r12 every port path met its budget at SS, TT and FF in both
modes. The part of each budget that is left inside the block is derived in
the floorplan and clocking description, section 7.2.

The minimum delays of 0 (design review, R11) mean that on the LLR bus each
side carries its own hold. ITRIA-CE repairs hold at its LLR inputs against
a neighbour whose output changes at the mean clock arrival, and its LLR
outputs change no earlier than that arrival. A neighbour must do the same,
so it needs no hold margin from ITRIA-CE and gives none. Between two
abutted instances this rests only on the flat timing of the pair (section
10), because their clock trees share nothing below the chip's tree.

7. Power
========

Power was computed by the sign-off run on the routed netlist with
extracted parasitics, at the typical corner (0.7 V, 25 C), on the sustained
workload of the testbench with clk at its full 1228.8 MHz and pclk at
100 MHz (run r12, 52.9 us of activity). Glitches are not counted. The parts
of the sign-off figure are listed below.

===================================  ========  ==================================  ==========================
Part                                 Power     Source                              Status
===================================  ========  ==================================  ==========================
Cells, flops and clock tree          17.6 mW   instance table, r12                 from the workload
Nine memories, Liberty views         31.0 mW   instance table, r12                 estimate
Nine memories, statement of work     23.0 mW   memory power of the sign-off        estimate
                                               limits
Sign-off total                       71.6 mW   r11 and r12                         memories counted twice
===================================  ========  ==================================  ==========================

The sign-off total counts the memories twice. The command takes the power
of each memory from its Liberty view and then adds the power that the
sign-off limits state for that memory, 3 mW for each 256x64 and 256x32
macro and 2 mW for each 128x64 macro. The instance table of r12 sums to
48.6 mW with 31.0 mW in the nine memories, and the reported 71.6 mW is that
sum plus 23.0 mW. The IR analysis of section 2 loads each memory with both
figures as well (6.4 mW for each 256-word macro, 5.4 mW for each 128x64
macro). The Liberty figure of a memory is nearly all the energy of its
clock pin, the same for the three sizes, and it is charged on every clk
edge because the memory clocks are not gated.

With the memories counted once, one instance draws the power listed below.
Both figures are estimates, and the chip should plan with the larger one.

=========================  ========  ================  =====================
Memories taken at          Instance  Current per rail  Column of four
=========================  ========  ================  =====================
Liberty views              48.6 mW   69.4 mA           194 mW, 278 mA
Statement of work          40.6 mW   58.0 mA           162 mW, 232 mA
=========================  ========  ================  =====================

At 48.6 mW the mean current is 0.57 mA per VDD feed and 0.53 mA per VSS
feed, and the density over the die is 2.21 W/mm2. The current of the most
heavily loaded feed is not yet measured. The sign-off limits keep the
memory power of the statement of work, so later sign-off runs will report
the double count as well.

8. Estimates
============

The memories have a typical Liberty view only, which stands in at SS and
FF with a derate of 10%. The figures listed below rest on that model, or
on the memory power of the statement of work, and are estimates.

=============================================  ==========  ================================
Figure                                         Run         Memory data used
=============================================  ==========  ================================
Memory power, instance power, rail currents    r12         typical view, statement of work
Static IR drop                                 r12         both memory power figures
Slack of every path that starts at a memory    r11, r12    typical arcs with a 10% derate
read or ends at a memory input
Clock arrival at the memory clock pins,        r11         typical pin loads
208.5 to 220.3 ps at SS
Hold buffers at the memory inputs              r10         50 ps hold of the typical view
Minimum period at the memory clock pins        r12         typical view
=============================================  ==========  ================================

The worst setup path (+19.8 ps at SS) and the worst hold path (+8.8 ps at
FF) of run r12 pass through no memory. The boundary arcs of the Liberty
views pass through no memory either, because every data input is
registered before any logic and every output comes straight from a
flip-flop. The clock trees inside those arcs drive the memory clock pins
with the loads of the typical view.

9. Views
========

The hand-off views and the make target that rebuilds each are listed
below. The files are written under build/itria_ce. The LEF abstract and
the Liberty views are also kept in ``views/``, where ``make handoff-views``
renews them from the routed block and every sign-off run compares them
with the ones just built. The feed points and the picture are committed. make signoff builds every
view from a clean checkout, checks the feed points against the routed
grid, and then runs the sign-off command and every own check (run r13, 54
minutes on 8 threads).

==================  =====================  ====================================  ===========================
View                Make target            File                                  Built from
==================  =====================  ====================================  ===========================
Synthesis netlist   make synth             synth/itria_ce.v                      r09, again in r13
GDS                 make finish            final/itria_ce.gds                    r10 layout, again in r13
Routed netlist      make finish            final/itria_ce.v                      r10 layout, again in r13
SPEF                make finish            final/itria_ce.spef                   r10 layout, again in r13
Routed SDC          make finish            final/itria_ce.sdc                    r10 layout, again in r13
LEF abstract        make handoff-views     views/itria_ce.lef                    r16 layout
Liberty             make handoff-views     views/itria_ce_ss.lib, _tt, _ff       r16 layout
Pair DEF and SPEF   make check-abutment,   pair/itria_pair.def,                  r11, again in r13
                    make check-pair        pair/itria_pair.spef
Feed points         make feeds             sign-off configuration                r10 layout
Unit picture        make units-picture     picture at the top of the README      r10 layout
==================  =====================  ====================================  ===========================

Each abstract pin matches the routed DEF in place and layer, and each of
the 253 M8 feed points of section 2 lies on an M7 strap of its net.

The Liberty views describe functional mode, with ``scan_en`` and
``scan_mode`` held at 0. The chip must set both pins to 0 in any timing
with the views, and time scan shift across the block from the netlist and
SPEF. Each view gives clk and pclk with their insertion, minimum period
and pulse width, a setup and a hold arc on each input, early and late
clock-to-output arcs on each output, the capacitance and maximum
transition of each pin, and the maximum load of each output. The pins in
the table below have fewer arcs.

==========================  ===============  ==========================================
Pin                         Arcs             Reason
==========================  ===============  ==========================================
scan_en, scan_mode          none             held at 0 in functional mode
rst_n, presetn              setup only       asynchronous, with no hold relation to a
                                             clock (section 4)
apb_paddr[1:0],             none             not read, because accesses are word
apb_pwdata[31]                               aligned and no register has bit 31
apb_prdata[31]              none             constant 0
==========================  ===============  ==========================================

The insertion is given from the clock pin to the earliest and the latest
clock pin of a register or memory, with the sign-off derates. Its values
for a rising edge with no slew at the pin are listed below (views of the
r16 layout).

======  ==================  ==================  ==================  ==================
Corner  clk earliest (ps)   clk latest (ps)     pclk earliest (ps)  pclk latest (ps)
======  ==================  ==================  ==================  ==================
SS      171.53              227.89              55.43               72.69
TT      128.37              171.62              41.29               54.73
FF      103.59              140.50              33.03               44.44
======  ==================  ==================  ==================  ==================

Each Liberty view is written in a session with its corner alone, from
constraints with no driving cell on the clock port, and holds the sign-off
derates inside the block. The block is timed there with the inputs of a
gate switching one at a time, as the sign-off timing does. Output arcs
take the late clock, setup arcs the early clock, and hold arcs the
reverse. Cells and wires are derated by 5%, and the memories by 10%
because they have only a typical view. The chip must therefore time the
view instances with no further derate.

10. Pair timing
===============


The views are checked against the layout on itria_pair, two instances
abutted as u_north over u_south. The pair is timed twice at each of the
SS, TT and FF corners. The first timing is flat, from the two routed
netlists with the SPEF of each read onto its instance. The second uses the
Liberty views of both instances, with no derate added to them. Every path
that crosses an instance boundary, the LLR link between the instances
included, must have the same slack in both within 10 ps. The flat timing
also checks setup at SS and hold at FF on the link itself. The clock port
of the pair feeds both instances with no wire and no driving cell, which is
the condition the views were written under.

The results on the views of the r16 layout are listed below (1,795 setup
and 1,791 hold boundary pins at each corner). Run r15 gave the same check
on the first ten-lane layout, with 8.46 ps on the scan inputs.

======  ======  ===========================  ==========================
Corner  Check   Worst view minus flat (ps)   Worst LLR link slack (ps)
======  ======  ===========================  ==========================
SS      setup   -1.87                        456.5
SS      hold    +3.30                        150.2
TT      setup   -2.51                        556.8
TT      hold    +3.13                        98.6
FF      setup   -2.41                        610.3
FF      hold    +2.82                        70.3
======  ======  ===========================  ==========================

Every worst difference is on scan_in[3] of u_north. The worst difference
of each port group at SS is given below.

=====================  ==========  =========
Ports                  Setup (ps)  Hold (ps)
=====================  ==========  =========
llr_in_*, llr_out_*    -0.25       +0.59
pil_*                  -0.16       +0.48
est_*                  -0.66       +1.64
apb_*                  -0.16       +0.45
scan_in, scan_out      -1.87       +3.30
rst_n, presetn         +0.08       none
=====================  ==========  =========

The scan inputs differ most because their nets run from the pin into the
block, and the view gives such a net as one pin capacitance that the
driver outside sees as a lumped load, while the wire's own delay is taken
into the arcs. With the scan order of the r16 layout, fewer hold buffers
hang on these nets and the difference fell from 8.46 ps to 3.30 ps. On
each instance apb_paddr[1:0], apb_prdata[31], apb_pwdata[31], scan_en and
scan_mode are untimed in both timings, so they are not compared.

The clock-to-output arcs and the insertion of the views are measured on
the derated block, since the router's own model leaves the derate out of
them. Output slews were measured at zero clock slew only.

11. Release 1.1
===============

Release 1.1 adds the pilot peak flag, ``STATUS.PEAK``, to release 1.0
(ITRIA-CE specification, section 6.1). The block is placed, powered,
clocked and reset exactly as in release 1.0, and sections 1 to 10 hold for
both releases. The differences that the chip team sees are listed below.

=====================  =================================  =====================================
Item                   Release 1.0                        Release 1.1
=====================  =================================  =====================================
STATUS bit 1           reads 0                            PEAK, cleared by writing 1
                                                          (ITRIA-CE interface, section 2.1)
STATUS write           ends with apb_pslverr, no effect   ends without error, clears PEAK where
                                                          bit 1 is 1, changes nothing else
Scan chain 5           962 flops, does not invert         963 flops, inverts
Scan flops in total    10,662                             10,663
Views                  ``views/``                         ``views/1.1/``
=====================  =================================  =====================================

Software that tests BUSY must mask bit 1 of STATUS. Software that counted
on the error of a STATUS write must be changed, since the write now
succeeds. The core reset clears PEAK and the APB reset keeps it
(section 4).

The change was made on the spare cells in metal only. The outline, the
pins and their order, the feed points and every placed cell are those of
1.0, so the floorplan of the chip needs no change. The flag is a spare
scan flop inserted in chain 5, after a flop of the same clock tree leaf.
The scan chain list of 1.1 is written by ``make finish-1.1`` to
``build/itria_ce_1_1/final/scan_chains.txt``, and test patterns must be
generated again from it, because chain 5 is one flop longer and now of odd
length.

The LEF abstract of 1.1 equals that of 1.0 apart from its first line. The
Liberty views of 1.1 have the same pins and arcs as those of 1.0, and the
largest change of any timing value is listed below for each corner (``make
compare-views-1.1``, views of the 1.1 layout of run r19). No arc moved by
as much as 0.5 ps, so timing on the 1.0 views stays valid within that
margin.

======  ====================  =====================================
Corner  Largest change (ps)   Arc
======  ====================  =====================================
SS      0.38                  pil_data[67] setup to clk, rising
TT      0.25                  pil_data[67] setup to clk, rising
FF      0.19                  pil_data[67] setup to clk, falling
======  ====================  =====================================

The pin capacitances changed by at most 0.016 fF (scan_out[7]), and the
clock pin capacitance by 0.005 fF.

12. Release 1.2
===============

Release 1.2 is a new layout of the 1.1 design that draws less power
(ITRIA-CE specification, sections 6.2 and 7). Its function, ports, pins,
outline, feed points and power grid are those of 1.1, and the constraint
files are unchanged, so the chip takes it in place of 1.1 with no change to
its floorplan. Sections 1 to 11 hold for 1.2 except where this section
says otherwise.

12.1 Power
----------

The sign-off power check of 1.2 ran on the same workload, corner and
activity window as that of 1.1. The current is the instance power at
0.7 V. The figures below rest on the typical-only
memory models and are estimates. The idle figure is taken over the
configuration and coefficient load of the workload run (41.25 ns to
10,663.6 ns, clock running, no pilots).

============================  ==========  ==========
Figure                        1.1 (r20)   1.2 (r23)
============================  ==========  ==========
Workload, as reported         72.15 mW    52.70 mW
Workload, instance power      49.15 mW    29.70 mW
Idle, as reported             63.18 mW    31.91 mW
Idle, instance power          40.18 mW    8.91 mW
Mean current per rail         70.2 mA     42.4 mA
============================  ==========  ==========

The reported figures count each memory twice (section 7). While idle, the
gated memories draw 1.20 mW, nearly all leakage, where 1.1's drew
30.90 mW, and the LLR stages (2.21 mW), which pass the bus on every cycle,
are the largest part left (``make power-idle-1.2``). With the
memories counted once from their Liberty views, one instance of 1.2 draws
29.70 mW on the workload, and a column of four 118.8 mW. Static IR
drop is 0.71% at worst over both rails (1.1: 0.88% on VDD and 0.87% on VSS).

12.2 Clocks
-----------

The nine memories are now clocked through gates beside their clock pins,
which the clock tree balances with every other sink. The tree of 1.2 is
built anew (708 buffers against 808 in 1.1) and reaches the registers of
every clk interface later, by up to 22.1 ps at SS and 12.3 ps at FF, against the 10 ps
that a modem tree balanced to 1.1 allows. A modem tree must therefore be
balanced to 1.2's arrival, which is listed below by interface as the
difference from 1.1 in minimum, mean and maximum (``make
check-arrival-1.2``, layout of r23). The pclk interfaces moved by at most
4.0 ps.

===========  ==========================  ==========================
Interface    SS, ps (min, mean, max)     FF, ps (min, mean, max)
===========  ==========================  ==========================
llr_in       +15.2, +15.4, +15.5         +7.9, +8.2, +8.6
llr_out      +14.7, +20.3, +16.2         +7.1, +7.9, +5.3
pil          +12.8, +21.6, +22.1         +6.1, +11.5, +12.3
est_srv      +15.7, +19.1, +16.7         +5.7, +3.7, +3.0
est_int      +8.2, +14.9, +16.0          +2.6, +5.5, +8.7
apb (pclk)   +3.7, +2.6, +2.0            +3.4, +2.2, +1.4
===========  ==========================  ==========================

12.3 Views
----------

The LEF abstract of 1.2 has the pins, pin layers, obstruction layers and
outline of 1.1 (``make compare-lef-1.2``). The Liberty views have the same
pins and arcs, but many arcs moved by more than the 10 ps that the plan
allows, and 1.2 must be timed at the top with its own views
(``views/1.2/``). The largest moves are on the estimate outputs, whose
buffers drive wires of up to 110 um to the east pins: their slew and delay
at the largest table loads follow the routing of those wires, which a new
layout does not reproduce. The count of moved arcs by corner is listed
below (``make compare-views-1.2``, views of r23).

======  ===================  ===================================
Corner  Arcs over 10 ps      Largest move
======  ===================  ===================================
SS      4,828 of 7,536       est_int_data[113] fall slew, 582 ps
TT      4,747 of 7,536       est_int_data[113] fall slew, 639 ps
FF      4,600 of 7,536       est_int_data[113] fall slew, 672 ps
======  ===================  ===================================

13. Release 1.3
===============

Release 1.3 is the 1.2 design clocked at 1351.68 MHz (739.8 ps), for modems
whose core clock runs at eleven times the sample rate (ITRIA-CE
specification, section 6.3). Its footprint, pins, pin layers, supply pins,
grid and feed points are those of 1.2, and its function, registers and
streams are those of 1.2, so the chip takes it in place of 1.2 with no
change to its floorplan. Sections 1 to 12 hold for 1.3 except where this
section says otherwise.

13.1 Clocks and budgets
-----------------------

The core clock runs at 739.8 ps in functional mode, and scan shift and pclk
at 10 ns as before. Each port budget keeps its share of the period, and the
neighbours must leave the block the budgets listed below, with every
minimum delay at 0. The constraint files are
``constraints/itria_ce_1_3_func.sdc`` and
``constraints/itria_ce_1_3_shift.sdc``.

====================================  =====  =========  ==========
Ports                                 Clock  Input max  Output max
====================================  =====  =========  ==========
llr_in_*, llr_out_*                   clk    370 ps     370 ps
pil_*                                 clk    333 ps     333 ps
est_srv_*, est_int_*                  clk    296 ps     296 ps
apb_*                                 pclk   5 ns       5 ns
rst_n, scan ports on clk              clk    370 ps     370 ps
presetn, scan ports on pclk           pclk   370 ps     370 ps
====================================  =====  =========  ==========

The mean clock arrival at the port registers of each interface, which the
chip tree must balance, is listed below for the routed block of 1.3
(``make arrival-1.3``). It lies within 14 ps of 1.2's at SS and 10 ps at
FF.

===========  ==========================  ==========================
Interface    SS, ps (min, mean, max)     FF, ps (min, mean, max)
===========  ==========================  ==========================
llr_in       220.5, 231.7, 232.7         129.9, 138.8, 140.1
llr_out      221.3, 231.6, 233.7         133.3, 137.5, 139.7
pil          227.4, 229.4, 231.7         132.5, 134.5, 136.5
est_srv      223.7, 233.1, 234.9         132.7, 139.4, 140.8
est_int      226.2, 234.0, 236.4         131.0, 136.0, 138.0
apb (pclk)   86.2, 86.7, 87.2            48.8, 49.7, 51.0
===========  ==========================  ==========================

13.2 Latency
------------

The latency of every interface is that of 1.2. The LLR bus keeps its two
stages, and ``pil_ready`` and the pilot input register are those of 1.2.
In each of the twelve locked and four directed runs of the transfer trace
comparison (``make check-trace-1.3``), every stream beat and APB transfer
of 1.3 equals that of 1.2 in order and value, the LLR bus is equal in
every cycle, and each symbol's last estimate leaves in the same cycle as
in 1.2. ``STATUS.PEAK`` behaves as in 1.1. The estimate streams now take ``est_*_ready`` into a
skid register, so a sink may drive ready from a register or from logic
within the 296 ps budget.

13.3 Power and supply
---------------------

The sign-off power check of 1.3 ran the workload of the locked testbench
at 739.8 ps, at TT. The current is the instance power at 0.7 V. The
figures below rest on the typical-only memory models and are estimates.

============================  ==========  ==========
Figure                        1.2 (r23)   1.3 (r27)
============================  ==========  ==========
Workload, as reported         52.70 mW    57.66 mW
Workload, instance power      29.70 mW    32.36 mW
Mean current per rail         42.4 mA     46.2 mA
Static IR drop, VDD and VSS   0.71%       0.76%, 0.70%
============================  ==========  ==========

At the same activity, 1.2's instance power scales with the clock to
32.67 mW. Release 1.3 draws 32.36 mW with 280 more registers (the skid
registers) and 637 more hold buffers, which are plain buffers where 1.2
used HB delay cells (run record r27). A column of four instances of 1.3 draws
129.4 mW with the memories counted once. The IR drop is that of the sign-off
check fed at the modem's M8 crossings (section 2), on the grid of 1.2.

13.4 Views
----------

The LEF abstract of 1.3 has the pins, pin layers, obstruction layers and
outline of 1.2 (``make compare-lef-1.3``), and its Liberty views at SS, TT
and FF are in ``views/1.3/``, written one corner a session. A top that
uses 1.3 must be timed with these views at 739.8 ps. The pair timing of
two abutted instances with the views agrees with the flat timing of the
routed netlists within 7.7 ps at every corner (``make check-pair-1.3``).

14. Release 1.4
===============

Release 1.4 is the 1228.8 MHz block of release 1.2 in a die 162.0 um
high, for modems whose column of four instances must give up height
(ITRIA-CE specification, section 6.4). Its RTL is the patched RTL of 1.2
byte for byte and its constraint files are those of 1.0, so its ports,
registers, streams, port budgets (section 6), latency, clocks and
``STATUS.PEAK`` are those of 1.2. Its footprint is new: the outline, pin
positions, supply grid, feed points and views are its own, and a 1.4
instance must not be placed in a column with instances of 1.0 to 1.3.
Sections 3 to 8 hold for 1.4 except where this section says otherwise.
The figures are those of the recorded sign-off of the layout built from
commit be4492e (layout b of run record r30) and of the own checks run on
that build, and figures resting on the typical-only memory models are
estimates.

14.1 Outline and pins
---------------------

==========================  ============================================  ==========================
Item                        1.4                                           1.2
==========================  ============================================  ==========================
Die                         111.960 x 162.000 um, 18,137.5 um2            123.120 x 178.200 um
Core                        (1.080, 1.350) to (110.880, 160.650) um       (1.080, 1.350) to
                                                                          (122.040, 176.850) um
Instance pitch in column    162.0 um, ten M8 pitches of 16.2 um           178.2 um, eleven pitches
Column of four              111.96 x 648.0 um                             123.12 x 712.8 um
Orientation                 R0 for every instance, never mirrored         the same
Signal layers               M1 to M7, M8 and M9 left to the chip          the same
Pins                        226 west, 282 east, 265 north, 265 south      the same counts
Supply pins                 M7 straps, ten VDD and ten VSS                eleven VDD, twelve VSS
==========================  ============================================  ==========================

The edges and the order of the pins along each edge are those of 1.2; the
positions are listed below, as the LEF abstract in ``views/1.4/`` gives
them (pin centres, in um from the lower left corner of the die).

==============  =====  =====================================  ==============================
Edge, layer     Pins   Position                               1.2
==============  =====  =====================================  ==============================
North, M5       LLR    y = 161.958; llr_in_data[i] at         y = 178.158, the same x
                in     x = 6.396 + 0.144 i, llr_in_tag[j] at
                       43.260 + 0.144 j, llr_in_valid 44.412
South, M5       LLR    y = 0.042; llr_out_* at the x of       y = 0.042, the same x
                out    their north partners
West, M4        scan   x = 0.042; scan_out 5.292 to 15.612,
                       scan_in 16.524 to 26.844, scan_mode
                       27.756, scan_en 28.716
West, M4        pilot  pil_data 35.820 to 70.620, pil_noise
                       70.956 to 76.476, pil_first 76.812,
                       pil_ready 77.196, pil_valid 77.580
West, M4        clock  rst_n 80.844, clk 81.132               clk at y = 89.244
West, M4        APB    apb_pslverr 91.116, pready 91.932,
                       prdata 92.700 to 117.516, pwdata
                       118.332 to 143.148, pwrite 143.916,
                       penable 144.732, psel 145.548, paddr
                       146.316 to 155.148, presetn 155.916,
                       pclk 156.732
East, M4        est    x = 111.918; est_int_data 2.124 to     x = 123.078
                int    32.604, group 32.844 to 34.284, port
                       34.524 to 34.764, empty 35.004, last
                       35.244, ready 35.484, valid 35.724
East, M4        est    est_srv_data 126.300 to 156.780,
                srv    group 157.020 to 158.460, port
                       158.700 to 158.940, empty 159.180,
                       last 159.420, ready 159.660, valid
                       159.900
==============  =====  =====================================  ==============================

The LLR pins keep the x of 1.2, every third M5 track, so each south pin
of an instance touches the north pin of the same bit in the instance
below (``make check-abutment-1.4``: 265 of 265 in a pair of 111.96 x
324.0 um). The supply pins are the M7 straps, 0.544 um wide, over the
core height from y = 1.35 to 160.65 um, the VDD straps at x = 4.168 +
10.8 n and the VSS straps at x = 3.080 + 10.8 n, n = 0 to 9.

14.2 Feed points
----------------

The modem's M8 straps cross the block at 16.2 um for each net. With the
lowest instance origin on the modem's M8 grid as in section 2, every
crossing of two straps of the same net is a feed point.

=====  ==========================  ============================  ===========
Net    M7 strap centre x (um)      M8 strap centre y (um)        Feed points
=====  ==========================  ============================  ===========
VDD    4.168 + 10.8 n, n = 0..9    4.05 + 16.2 m, m = 0..9       100
VSS    3.080 + 10.8 n, n = 0..9    12.15 + 16.2 m, m = 0..9      100
=====  ==========================  ============================  ===========

The points are written from the routed DEF into the sign-off
configuration of 1.4 by the feed point generator of the flow (the 1.4
file names it), and ``make check-feeds-1.4`` fails when they no longer
match the routed grid.

14.3 Clocks at the port registers
---------------------------------

The clocks, their periods and the port budgets are those of 1.2 at
813.8 ps. The clock pins moved with the outline (clk at y = 81.132 um),
and the tree is new. The clock arrival at the port registers of each
interface, which the chip tree must balance as section 3 describes, is
listed below for the routed block of 1.4 (``make arrival-1.4``, functional
mode, sign-off parasitics).

===========  ==========================  ==========================
Interface    SS, ps (min, mean, max)     FF, ps (min, mean, max)
===========  ==========================  ==========================
llr_in       215.8, 220.6, 221.8         125.2, 129.3, 130.5
llr_out      212.9, 224.9, 226.3         124.9, 131.4, 132.7
pil          220.3, 224.0, 225.0         126.7, 128.4, 129.4
est_srv      215.8, 222.8, 226.8         123.4, 130.2, 133.8
est_int      213.9, 220.4, 223.3         122.3, 127.9, 130.0
apb (pclk)   79.2, 80.7, 81.7            43.2, 45.9, 47.3
===========  ==========================  ==========================

The mean arrival of clk over all registers is 225.0 ps at SS, 164.7 ps at
TT and 131.0 ps at FF, and that of pclk 79.5 ps at SS (sign-off timing).
The own clock check reads an insertion of 244.2 ps and a skew of 32.6 ps
at SS over all clk registers, against limits of 350 ps and 80 ps.

14.4 Power and supply
---------------------

The sign-off power check of 1.4 ran the workload of the locked testbench
at 813.8 ps, at TT. The current is the instance power at 0.7 V. The
figures below rest on the typical-only memory models and are estimates.

============================  ==============  ==============
Figure                        1.2 (r23)       1.4 (r30)
============================  ==============  ==============
Workload, as reported         52.70 mW        52.33 mW
Workload, instance power      29.70 mW        29.33 mW
Mean current per rail         42.4 mA         41.9 mA
Mean current per feed point   0.42 mA         0.42 mA
Static IR drop, VDD           0.71%           0.70%, 4.93 mV
Static IR drop, VSS           0.71%           0.72%, 5.04 mV
============================  ==============  ==============

The 1.4 block draws 0.37 mW less than 1.2, nearly all in the clock tree
(3.22 against 3.56 mW), since the tree of the smaller core has 78 fewer
cells (run record r30). A column of four instances draws 117.3 mW with the memories
counted once. The drop of both rails is worst at the coefficient table,
near (49.1, 81.2) um, with ideal sources at the 200 feed points of section
14.2 and the sign-off power, which counts the memories twice (section 7),
so it is an upper bound for this layout. It is a quarter of the 2% (14 mV)
share that section 2 gives the block grid.

14.5 Views
----------

The views of 1.4 are built by ``make finish-1.4`` (GDS, routed netlist,
SPEF and routed SDC in ``build/itria_ce_1_4/final``) and ``make
handoff-views-1.4``, which renews ``views/1.4/``: the LEF abstract
(outline, pins, M1 to M7 obstruction) and Liberty views at SS, TT and FF,
each corner written in a run of its own and without driving cells at the
ports. Every sign-off run of 1.4 compares them with the views it builds.
The pair timing of two abutted 1.4 instances with the views agrees with
the flat timing of the routed netlists within 6.8 ps at every corner, the
worst on the ``est_int_ready`` hold path at SS (``make check-pair-1.4``,
limit 10 ps).

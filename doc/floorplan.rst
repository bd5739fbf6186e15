=====================================
ITRIA-CE floorplan and clocking
=====================================

ITRIA-CE takes pilots in on its west edge, sends estimates out of its east
edge and passes the LLR bus from its north edge to its south edge. The
floorplan follows that flow. The macro is flat, with nine memories and
45,644 placed cells (taps and fill not counted), and it is clocked at
1228.8 MHz (813.8 ps).

The figures in this document are those of the ten-lane layout with spare
cells and the scan order of section 7.4 (run r16), or of the first ten-lane
layout (runs r10 and r11) where so marked, unless they are marked as
estimates or as not yet measured. The memories have a typical Liberty view only, which
stands in at every corner with a derate of 10%. Every timing figure through
a memory is therefore an estimate (section 7).

1. Outline
==========

1.1 Macros
----------

The nine memories are the platform's fakerams, with the sizes of their LEF
views given below.

=================  ===============  =====  ================  ==========
Instance           Macro            Count  Size (um)         Area (um2)
=================  ===============  =====  ================  ==========
u_pilot_ram[0..3]  fakeram7_128x64  4      16.72 x 21.60     1,444.6
u_est_ram[0..3]    fakeram_256x64   4      16.72 x 42.00     2,809.0
u_coef_ram         fakeram7_256x32  1      8.36 x 42.00      351.1
Total                               9                        4,604.7
=================  ===============  =====  ================  ==========

Every macro has its signal pins on M4 along one vertical edge and blocks M1
to M4 over its whole area. M5 to M7 are free above it apart from the supply
straps.

1.2 Standard cells
------------------

The statement of work planned about 48,000 placed cells. The design has
ten lanes in five slots (specification, section 5.4). It synthesises to
41,486 cells (run r09) and places to 45,644 (run r10), and the planned size
is corrected to that measured figure. The design is neither padded nor
cut. The eight-lane figures are recorded in the runs table.

The placed count was taken from the detailed placement log of r10, which
reports 49,375 standard cells. Of these, 3,731 are tap and end cells (733
taps, and 2,998 end cells at the two ends of each of the 1,499 row
segments), counted by master in the placed DEF and left out. Fill is
inserted only after routing, so the placed design holds none.

The cell count, cell area and core utilisation at each stage are listed
below. Cell counts and areas leave out taps and fill, and the utilisation
counts cells, taps and macros over the core.

=========================  ======  ===============  ===========  ===
Stage                      Cells   Cell area (um2)  Utilisation  Run
=========================  ======  ===============  ===========  ===
Synthesis                  41,486  6,434.2          52.0%        r09
Placement                  45,644  7,710.3          58.5%        r10
Final                      52,116  8,250.6          61.1%        r10
Placement, with spares     46,176                                r16
Final, with spares         49,734  8,128.9          60.5%        r16
=========================  ======  ===============  ===========  ===

SLVT cells make up 8.7% of the final cells (4,347 of 49,734, run r16),
against a limit of 32%.

The flow adds cells after placement for the clock tree, hold and the last
setup and slew repairs. They are counted below by origin from the cell
names that the flow gives (flow/report_cells.tcl), for the first ten-lane
layout and the layout of run r16.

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

Hold repair and the tree make the difference. Section 7.4 gives the hold
buffers by path and the scan order that removed most of them.

1.3 Outline
-----------

The outline was derived from the ten-lane synthesis (run r09). At 52%
starting utilisation the cells and macros (11,038.9 um2) need a core of
21,229 um2, which at an aspect of 1.5 would be 119.0 um by 178.4 um.

The die height must be a whole number of the modem's M8 pitches of 16.2 um
for each net, so that every instance of the column meets the chip's straps
at the same offsets (section 8.4). With an inset of 1.35 um (5 rows) on the
north and south sides, a die around that core would be 181.1 um high, or
11.18 pitches, so the die height is rounded to eleven pitches (178.2 um).
That leaves a core 175.5 um high, or 650 rows. The core width that keeps the area is 120.96 um, exactly 2,240
sites, and the die adds an inset of 1.08 um (20 sites) on the west and east
sides. The outline is given below.

=====================  ======================================  ==========================
Item                   Value                                   Note
=====================  ======================================  ==========================
Core                   120.960 x 175.500 um                    2,240 sites, 650 rows
Core corners           (1.080, 1.350) and (122.040, 176.850)
Die                    123.120 x 178.200 um                    instance pitch 178.2 um
Aspect                 1.45                                    die height over width
=====================  ======================================  ==========================

The core holds the cells and macros of r09 at 52.0%. All coordinates in
this document count from the lower left corner of the die.

2. Macro placement
==================

The macros are placed from the data flow, in three columns from west to
east. The floorplan script finds them by master and index, derives every
position from the core, the LLR pins and the macro sizes, and snaps each
origin to the placement grid.

- The pilot buffers stand in one column, centred on the LLR band
  (section 4) and mirrored so that their pins face east towards the window
  rings. The column runs between the two LLR fences with 2 um of clearance
  to each. It is divided into four equal parts of 40.4 um, antenna 0 at
  the bottom, with each buffer centred in its part, which leaves about
  18.8 um between buffers. The channel between the west core edge and the
  column (15.96 um) holds the sequencer and most of ingest. The energy
  detector lies in the southern half, partly in that channel and partly
  east of the column.
- The estimate buffers stand in two columns of two at the east edge, the
  western column mirrored, so that both face the 13.0 um channel between
  them, which holds the output stage and the stream readers. The eastern
  column is flush with the core edge to avoid a sliver of short rows. The
  lower and upper buffers of each column are centred on the core height,
  4.32 um apart, which leaves about 43.6 um free of macros at each east
  corner for the estimate pins.
- The coefficient table stands midway between the pilot column and the
  western estimate column, level with the middle of the pilot column, with
  a 16.74 um channel on each side. Every slot reads the window rings of all
  four antennas and takes its coefficient word from the table, so the table
  is placed at the centre of the lanes. No region holds the slots, and the
  placer spreads them around the table.

The placement as built is listed below. The origin is the lower left corner
of the placed macro.

=====================================  ===========  ================  ===============================
Macro instance                         Orientation  Origin (um)       Pins face
=====================================  ===========  ================  ===============================
u_pilot_ram[0].u_sram.u_macro          MY           17.044, 17.664    east, window ring of antenna 0
u_pilot_ram[1].u_sram.u_macro          MY           17.044, 58.080    east, window ring of antenna 1
u_pilot_ram[2].u_sram.u_macro          MY           17.044, 98.544    east, window ring of antenna 2
u_pilot_ram[3].u_sram.u_macro          MY           17.044, 139.008   east, window ring of antenna 3
u_coef_ram.u_macro                     R0           50.502, 68.112    west, window rings and slots
u_ostage.u_est_ram[0].u_sram.u_macro   MY           75.600, 44.976    east, output channel
u_ostage.u_est_ram[1].u_sram.u_macro   R0           105.320, 44.976   west, output channel
u_ostage.u_est_ram[2].u_sram.u_macro   MY           75.600, 91.296    east, output channel
u_ostage.u_est_ram[3].u_sram.u_macro   R0           105.320, 91.296   west, output channel
=====================================  ===========  ================  ===============================

The centroids of the solver's cells in the final layout (run r10), found
by instance name and rounded to whole um, are listed below.

=====================================  ==========================
Cells                                  Centroid (um)
=====================================  ==========================
u_solver.g_slot[0]                     52, 146
u_solver.g_slot[1]                     68, 67
u_solver.g_slot[2]                     82, 167
u_solver.g_slot[3]                     66, 122
u_solver.g_slot[4]                     48, 163
u_solver.g_window[0] to [3]            x = 31 to 47, y = 104
=====================================  ==========================

The window rings lie between the pilot column and the table. Slot 1 sits
east of the lower end of the table and slot 3 north-east of it, while
slots 0, 2 and 4 share the northern part of the core above the table and
the estimate columns. In global routing 4 gcell edges exceeded their
derated capacity by one track each, every one of them with free tracks
left, and the tightest spot lies at (37.6, 83.2) um, next to the window
rings (section 5). Timing was met, and no overflow was left that detailed
routing could not fill, so the floorplan was kept.

3. Pins
=======

Pins sit on the horizontal layer M4 on the west and east edges and on the
vertical layer M5 on the north and south edges. Both layers have a track
pitch of 0.048 um. Each group of ports on the west and east edges is spread
evenly over the M4 tracks of its part of the edge, north to south in port
order, and the pin script stops with an error if a group would need more
than every second track. The groups as built (run r10) are listed below.

=================================  =====  =====  ====  ========================  ==============
Ports                              Edge   Layer  Pins  Span (um)                 Pitch (um)
=================================  =====  =====  ====  ========================  ==============
pclk, presetn, apb_*               west   M4     83    y = 100.236 to 172.380    0.864 to 0.912
clk, rst_n                         west   M4     2     y = 89.244 and 88.956     0.288
pil_*                              west   M4     115   y = 39.420 to 85.308      0.384 to 0.432
scan_en, scan_mode, scan_in,       west   M4     26    y = 5.868 to 31.548       1.008 to 1.056
scan_out
est_srv_*                          east   M4     141   y = 134.412 to 176.028    0.288 to 0.336
est_int_*                          east   M4     141   y = 2.172 to 43.788       0.288 to 0.336
llr_in_*                           north  M5     265   x = 6.396 to 44.412       0.144
llr_out_*                          south  M5     265   x = 6.396 to 44.412       0.144
=================================  =====  =====  ====  ========================  ==============

The west edge holds the APB port in its upper part, clk and rst_n at its
middle, the pilot stream below them and the scan ports in its lower part.
The east edge holds the served stream in its north-east corner and the
interferer stream in its south-east corner, in the stretches above and
below the estimate buffers. The north and south edges hold the LLR bus
only. The edges hold 226 pins on the west, 282 on the east and 265 on each
of the north and south.

3.1 LLR pins
------------

The 265 LLR pins of each edge lie on every third M5 track, 0.144 um apart,
and span 38.016 um. The pin of index k (data bits 0 to 255, then tag bits 0
to 7, then valid) sits at x = 6.396 + 0.144 k um, on the same M5 track on
both edges. The group is centred on the pilot-buffer column (x = 25.404 um).
The pin script stops with an error if any south pin differs from its north
partner in offset or layer. In the layout as built all 265 pairs match
(run r10), so the pins of abutted instances touch.

4. LLR band
===========

The LLR band is the strip from x = 5.396 um to 45.412 um, 1 um beyond the
outer pins, over the full height and above the pilot-buffer column. The
memories block only M1 to M4, so the stage-to-stage wires can cross the
column above them without taking tracks from the lanes. The band holds 625
M7 tracks, of which the six M7 supply straps in the band (three for each
net) take about 60.

The stage-1 flops are fenced in a strip along the north edge and the stage-2
flops in a strip along the south edge. Each fence is as wide as the band and
deep enough in whole rows to hold its flops and the clock gate of its data
flops at half density. As built, each fence is 18 rows (4.86 um), from
y = 171.99 um to 176.85 um and from 1.35 um to 6.21 um. The hold buffers
that the repair adds on the LLR input paths join the stage-1 fence, so both
boundary paths stay inside the fence rows. The long wire is the internal
path from stage 1 to stage 2, about 171 um.

The tightest spot of the global route (section 5) lies at the east side of
this band, where it meets the window rings.

5. Routing layers
=================

Signals route on M2 to M7, and the chip's grid owns M8 and M9. The use of
each layer is listed below.

=====  ==========  ==========  ================================================
Layer  Direction   Pitch (um)  Use
=====  ==========  ==========  ================================================
M1     vertical    0.036       cell pins, supply rails
M2     horizontal  0.036       signals, supply rails
M3     vertical    0.036       signals
M4     horizontal  0.048       signals, clock, west and east pins, memory pins
M5     vertical    0.048       signals, clock, LLR pins, supply straps
M6     horizontal  0.064       signals, clock, supply straps
M7     vertical    0.064       signals, clock, supply straps and pins
M8     horizontal  0.080       chip supply straps only
M9     vertical    0.080       chip supply straps only
=====  ==========  ==========  ================================================

The routing results are listed below.

===============================  ==========================================  ===
Result                           Value                                       Run
===============================  ==========================================  ===
Global route overflow            4 tracks on 4 gcell edges, each with free   r10
                                 tracks left
Tightest global-route spot       104% of what detailed routing can fill,     r10
                                 at (37.6, 83.2) um
Router DRC violations            0                                           r10
Sign-off DRC violations          0                                           r11
===============================  ==========================================  ===

The overflow is counted against the derated track capacity of the global
route, and the detailed route ended with no violations.

6. Clocks
=========

clk enters at the middle of the west edge (y = 89.244 um), next to rst_n.
One tree drives the 10,575 flip-flops of clk, its 121 clock gates and the
clock pins of the nine memories. It is built with a skew bound of 40 ps,
which keeps the tree and its routing within the 50 ps skew target. The
memory clock pins stay on the tree, and the bound balances them against
the registers. The tree has 820 clock buffers (run r16), from BUFx2 to
BUFx24, each sized by its load. The 38 spare flops hang on it too. For placement and the tree, clock wires
are estimated at the resistance of M5.

The targets and the results are listed below. The clock check times the
routed DEF at SS, and the sign-off figures come from the sign-off timing
of the same layout. Both are from run r16.

===========================================  ======  ======  =========  ========
Figure (clk)                                 Target  Limit   Check      Sign-off
===========================================  ======  ======  =========  ========
Insertion delay from the clk pin             300 ps  350 ps  237.3 ps   223 ps
Skew over all registers                      50 ps   80 ps   29.1 ps    19 ps
Port registers from the mean arrival         30 ps                      8.1 ps
Clock slew at register pins (limit at TT)            60 ps              30 ps
===========================================  ======  ======  =========  ========

The clock check gives the largest insertion delay, and the sign-off figure
is the mean latency. The memory clock pins are reached at 208.2 ps to
213.4 ps. Their load comes from the typical memory model, so those
arrivals are estimates.

pclk enters on the west edge with the APB pins and drives only the bridge
and its synchronisers. It has no timing relation to clk, and its tree is
not balanced against that of clk. In scan shift both clocks run at 100 MHz
and scan_en is buffered as a tree from its pin in the lower west edge.

7. Timing
=========

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and
the memories derated by 10%. The results of the sign-off timing of run
r16 are listed below.

=====================  ========  ===============================================
Check                  Slack     Tightest paths
=====================  ========  ===============================================
Setup, SS              +23.6 ps  first multiply stage to the product
                                 register of a lane in slot 1
Hold, FF               +8.7 ps   scan path from the sequencer's read data
                                 register into a Gold register of ingest
Hold, SS               +27.1 ps  the same scan path
=====================  ========  ===============================================

The memories have only a typical view, which stands in at SS and FF. Every
slack of a path that starts at a memory read or ends at a memory input, the
memory clock arrivals of section 6 and the hold buffers at the memory
inputs therefore rest on that model and are estimates. The tightest setup
paths above do not pass through a memory.

7.1 Paths between registers
---------------------------

A path between two clk registers was budgeted 708.8 ps for its data, which
is the period less the setup uncertainty (25 ps), the on-chip variation of
two clock branches that split at the root (5% of 300 ps on each, 30 ps) and
the skew target (50 ps). The data path carries its own 5% late derate, and
the memories carry 10%, which takes the 218 ps read of the statement of
work to 240 ps. Each memory output goes straight to a read register at the
memory pins, with no logic between the memory and the register, so the
memory read is the whole of its stage. As built, the insertion delay and
the skew of the tree are below the figures of this budget (section 6).

7.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The part
of the period that a budget leaves inside the block, less the setup
uncertainty, is given below.

=====================================  =======  ========
Path                                   Budget   Inside
=====================================  =======  ========
llr_in_* to stage 1                    407 ps   381.8 ps
llr_in_valid to stage-1 clock gates    407 ps   381.8 ps
Stage 2 to llr_out_*                   407 ps   381.8 ps
pil_* to input registers               366 ps   422.8 ps
pil_ready register to pin              366 ps   422.8 ps
est_* output registers to pins         326 ps   462.8 ps
est_*_ready to input registers         326 ps   462.8 ps
APB ports                              5 ns     4,975 ps
=====================================  =======  ========

An input path holds an input buffer, a few um of wire, any hold buffers and
the setup of its register. An output path holds the clock-to-output of its
register and a BUFx4 into the load of the specification (4 fF on the LLR
bus, 10 fF elsewhere). The two LLR budgets add up to 814 ps against a
period of 813.8 ps, so each block has 406.8 ps inside, and the flat pair
keeps the second 25 ps of uncertainty as margin. In run r11 the port
registers are clocked within 10.2 ps of the mean arrival, and every port
path meets its budget.

7.3 Abutted pair
----------------

In itria_pair, stage 2 of u_north drives stage 1 of u_south over about
2 um. Each block meets its own LLR budgets, so the pair path has at least
25 ps of setup margin beyond the two port margins. The clock trees of the
two instances share nothing below the chip's tree, so flat timing adds the
on-chip variation of both, about 22 ps at the 224 ps mean latency of r11.
The pair is timed flat for setup at SS and hold at FF.

7.4 Hold
--------

Hold is checked at the SS and FF corners with 8 ps of uncertainty and
repaired to 10 ps of slack at both, because extraction of the routed wires
takes a few ps off the estimate at FF. The minimum delays are 0 on every
port, the LLR bus included, so each block repairs hold at its inputs
against a neighbour that adds no delay. The memories need 50 ps of hold on
every input at every corner, on about 630 inputs (73 for each pilot buffer,
74 for each estimate buffer and 42 for the coefficient table).

Most hold buffers of the first ten-lane layout (5,774 in run r10) sat on
scan shift paths, where a chain stitched by place alone hops between
branches of the clock tree that lie up to 37 ps apart. Once the tree is
built, each chain is therefore ordered again leaf net by leaf net, in the
order of a walk of the tree, keeping its flops and its two ends. 9,724 of
the 10,650 shift hops then stay on one leaf buffer, and the hold buffers on
scan inputs fall from 3,483 to 144 (run r16).

The hold buffers of run r16 are listed below by mode and path, each
counted at the loads that its chain ends on.

==========  ===================================  =======
Mode        Path                                 Buffers
==========  ===================================  =======
functional  input port to register               1,361
functional  register to logic                    650
functional  logic to register                    359
functional  logic to memory input                206
shift       register to scan input               144
shift       input port to scan input             17
other                                            11
Total                                            2,748
==========  ===================================  =======

The input ports need most of them, because every port budget leaves a
minimum delay of 0. The hold slack at FF is +8.7 ps in run r16, on a shift
hop from the sequencer's read data register into a Gold register of
ingest, whose clock comes 23.7 ps later through a clock gate. The flow
repairs to 10 ps on its own estimates (its final report gives +10.0 ps),
and the sign-off extraction takes the rest from the tightest paths.

8. Power grid and IR drop
=========================

8.1 Power
---------

The sign-off power run on the workload of the testbench gives 71.6 mW at
the typical corner and 0.7 V (runs r11 and r12). The report puts 17.6 mW
in the logic and 54.0 mW in the nine memories. The memory figure counts
the memories twice. It is the 31.0 mW of their typical Liberty view, which
the instance table of r12 holds, plus the 23 mW that the sign-off limits
add for them at the figures of the statement of work (3 mW for each 256x64
or 256x32 macro and 2 mW for each 128x64 macro). With the memories counted
once the block draws 48.6 mW at their Liberty figure, or 69.4 mA on each
rail and 2.21 W/mm2 over the die, and 40.6 mW at the figures of the
statement of work. Both are estimates. The static IR analysis loads the
memories with both parts as well, so its drop is an upper bound.

8.2 Grid
--------

The block grid is listed below. The M7 straps run over the full core
height and are the block's supply pins, eleven for VDD and twelve for VSS
(run r10). The M5 straps run over the memories as well and join their M4
supply pins.

=====  =================  ==========  =============  ==========================
Layer  Shape              Width (um)  Pitch per net  Joined to
=====  =================  ==========  =============  ==========================
M1/M2  followpin rails    0.018       0.54 um        M5 through V2 to V4
M5     vertical straps    0.12        2.7 um         M6, memory M4 pins
M6     horizontal straps  0.288       5.4 um         M7
M7     vertical straps    0.544       10.8 um        modem M8 at the feed points
=====  =================  ==========  =============  ==========================

The M5 pitch is half the M6 pitch because the rails between the M5 straps
took most of the drop at the full M6 pitch. The V6 cuts are set at a pitch
of 0.34 um by 0.08 um, because at the default pitch they stand 34 nm apart
where the rules want 45 nm.

The M7 strap centres are listed below.

=====  =======================  ==========
Net    x (um)                   n
=====  =======================  ==========
VDD    4.168 + 10.8 n           0 to 10
VSS    3.080 + 10.8 n           0 to 11
=====  =======================  ==========

8.3 IR budget
-------------

The static drop may reach 3% (21 mV) of the 0.7 V supply on each rail. The
drops of the block grid and the modem grid add, so the block grid is
designed for 2% (14 mV), and 1% (7 mV) is left to the modem grid, from the
bumps to the feed points on M7.

With its sources at the 253 feed points of section 8.4, the static drop of
this layout is 6.16 mV (0.88%) on VDD and 6.07 mV (0.87%) on VSS (run r11,
IR check run again at these feed points, and run r12). Both lie within the
2% design share of the block grid. The figures rest on the memory power of
section 8.1, counted twice, and are estimates.

8.4 Feeds
---------

The modem's M8 straps run east to west across the block at 16.2 um for each
net, with VDD at y = 4.05 + 16.2 n um and VSS at y = 12.15 + 16.2 n um
(n = 0 to 10). The instance pitch of 178.2 um holds eleven of them for
each net, so every instance of the column sees them at the same offsets.
Each crossing of an M8 strap with an M7 strap of the same net is a feed
point, which gives 121 feeds for VDD and 132 for VSS, 253 in all. The feed
points are written from the routed layout (run r10) into the sign-off
configuration of the block, and the static IR analysis places its sources
there.

The IR analysis draws 71.6 mW, so 102.3 mA on each net, or on average
0.85 mA per VDD feed and 0.77 mA per VSS feed. At 48.6 mW, with the
memories counted once, the means are 0.57 mA and 0.53 mA. The current of
the most heavily loaded feed is not yet measured.

9. Spare cells and ECO
======================

9.1 Spare cells
---------------

The block takes metal-only fixes after release, so it carries spare cells:
456 of them, 1.0% of the 45,644 placed logic cells, in 38 clusters of
twelve. Each cluster holds the gates that a fix usually needs and one scan
flop, as listed below.

=====================  ======  ==========================================
Cell                   Count   Use in a fix
=====================  ======  ==========================================
INVx2                  2       inversion, small buffer
BUFx4                  1       buffer, hold or drive
NAND2x1, NOR2x1        2 each  gating, any function with the inverters
AOI21x1, OAI21x1       1 each  enable and select terms
AO22x1                 1       two-input select
XOR2x1                 1       parity, compare
SDFHx1                 1       a register or a pipeline stage
=====================  ======  ==========================================

The clusters are created after global placement and legalised with the
logic. The core is cut into tiles of about 24 um, each tile gets its share
of the 38 clusters by its count of logic cells, and a tile with several
clusters is cut into parts of equal count. The clusters therefore follow
the logic (lane slots and window rings, output stage, ingest and detector)
at a mean pitch of 23.6 um, so that a fix anywhere finds a full cluster
within about 12 um. Every gate input and the flop's data, scan input and
scan enable sit on two tie-low cells in the cluster. The gates and ties
are dont_touch, so the repairs leave them alone. The flop is clocked from
clk and is left free, because the tree builder must connect it. The
floorplan check counts the clusters and their cells, checks each cell's
master, and fails when an input other than the flop's clock is off a tie
net.

9.2 ECO stage
-------------

The flow ends in an ECO stage on the routed database. The routed layout is
extracted by the sign-off command, and the stage times it with those SS
and FF parasitics. It applies the netlist edits listed in eco/edits.txt,
each a new net or a pin connected or left open, repairs setup where it
fails and hold where it fails (to the flow's hold margin of 10 ps), and
routes again only the nets whose pins changed. Its report lists every cell
added, removed, resized or moved and every net routed again. The final
report, GDS, netlist, SPEF and views are written from its database.

In run r16 nothing fails at the sign-off parasitics (setup +23.6 ps, hold
+8.7 ps) and the edit list is empty, so the routed database passes through
unchanged. A trial edit of three nets on the spares of cluster 0 was
applied and routed in 25 s.

9.3 Release 1.1
---------------

Release 1.1 adds the pilot peak flag (ITRIA-CE specification, section 6.1)
by an ECO on the spare cells of the 1.0 layout. Its 121 edits, written by
hand on the 1.0 netlist, are kept in eco/1.1/edits.txt, and the synthesis
of the patched RTL serves only as the reference of the equivalence
checks. The stage of 1.1 starts from the final database of 1.0, applies
the edits, rips up the touched nets and routes them again, and fails if
any cell is added, removed, resized or moved. It then walks every scan
chain from its input to its output and writes the chain list of 1.1.

The edits use 27 spares in the six clusters nearest ingest and the
sequencer, listed below. A tap is a net of the 1.0 netlist, and its
distance is from the driving pin to the cluster centre (``make
eco-count-1.1``).

=======  ==============================  ==============================  ==========
Cluster  Spares used                     Taps                            Distance
=======  ==============================  ==============================  ==========
00       XOR2, two NOR2, AOI21           antenna 0, bits 11:10 of I, Q   24 to 28 um
01       XOR2, two NOR2, AOI21, NAND2    antenna 1, bits 11:10 of I, Q   21 to 27 um
02       XOR2, two NOR2, AOI21           antenna 2, bits 11:10 of I, Q   26 to 30 um
03       XOR2, two NOR2, AOI21, NAND2    antenna 3, bits 11:10 of I, Q   11 to 21 um
04       SDFH, AO22, OAI21, two NOR2     beat valid, core reset, scan    2 to 13 um
05       AO22, two NAND2, NOR2           STATUS decode, write, read      6 to 21 um
=======  ==============================  ==============================  ==========

Each antenna's cluster flags a value whose bits 11 and 10 differ, and the
NAND2 of clusters 01 and 03 joins two antennas each. Cluster 04 holds the
flag, the spare SDFHx1 on clk, whose next state is set by a beat with a
peak and kept unless a STATUS write clears it. Cluster 05 decodes the
clear and drives the read term of ``ack_rdata[1]``. Three pins of the 1.0
logic were moved: the scan input of ``u_solver.written[0]`` now follows
the flag, the read multiplexer of bit 1 takes the flag's term in place of
a constant, and the STATUS term of the error decode is tied low.

The flag follows ``rst_held`` in chain 5, which is on the same clock tree
leaf, so chain 5 grows from 962 to 963 flops and the clock tree is not
changed. Run r19 rerouted 65 nets, with no DRC: the 27 new nets, the 26
nets of 1.0 that gained or lost a pin, and the 12 tie nets of the six
clusters. The worst paths through the new logic are listed below, timed
on the sign-off parasitics of r19 (``make report-eco-paths-1.1``).

=====  ======  ==============  ==========  ============================================
Mode   Check   Corner          Slack (ps)  Path
=====  ======  ==============  ==========  ============================================
func   setup   SS              +195.8      request address (pclk) to flag D, max delay
func   setup   SS              +284.3      request synchroniser to ``ack_rdata[1]``
func   hold    FF              +16.3       ``rst_held`` to flag SI
shift  setup   SS              +195.8      request address (pclk) to flag D, max delay
shift  hold    FF              +16.3       ``rst_held`` to flag SI
=====  ======  ==============  ==========  ============================================

No new path needed a hold buffer, so the spare BUFx4 cells are unused.
``make eco-picture-1.1`` draws the edited cells and their wires on the 1.1
layout (``doc/eco_1_1.png``).

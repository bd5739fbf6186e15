=====================================
ITRIA-CE floorplan and clocking
=====================================

ITRIA-CE takes pilots in on its west edge, sends estimates out of its east
edge and passes the LLR bus from its north edge to its south edge. The
floorplan follows that flow. The macro is flat, with nine memories and about
48,000 placed cells, and it is clocked at 1228.8 MHz (813.8 ps).

Figures marked provisional rest on the cell-area estimate of section 1.2.
They are recomputed when the first synthesis reports the cell area, and the
outline is frozen at RTL freeze. Delays are estimates from the slow-corner
Liberty of the ASAP7 cells (LVT, 0.63 V, 100 C), and every figure that
involves a memory read rests on the typical-only memory model.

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

1.2 Standard-cell area
----------------------

The cell area is estimated from the cell count. About 7,000 of the 48,000
cells are flip-flops, all of them scan flops, counted at the area of SDFHx1
(0.3645 um2). The remaining 41,000 cells are counted at a mean of 0.070 um2.
They are mostly gates and buffers of 3 to 6 sites (0.044 um2 to 0.087 um2),
with a share of full and half adders (0.13 um2 to 0.20 um2) in the lanes.
Tap and end cells add about 4,900 cells of 0.029 um2. The estimate is listed
below.

==========================  ======  ===========  ==========
Part                        Cells   Each (um2)   Area (um2)
==========================  ======  ===========  ==========
Scan flip-flops             7,000   0.3645       2,552
Other cells                 41,000  0.070        2,870
Tap and end cells           4,900   0.029        143
Total                                            5,564
==========================  ======  ===========  ==========

The estimate gives 0.116 um2 a cell. About 3,000 of the other cells are
hold buffers at the memory inputs (section 7.4).

1.3 Outline (provisional)
-------------------------

At 52% starting utilisation the cells and macros (10,169 um2) need a core of
19,556 um2, which at an aspect of 1.5 is 114.2 um by 171.3 um. The core is
rounded to whole rows and sites, and the die adds an inset of 1.08 um
(20 sites) on the west and east sides and 1.35 um (5 rows) on the north and
south sides. The die height is set to a multiple of the M8 feed pitch
(section 8.4), so that every instance of the column meets the chip's straps
at the same places.
The outline is given below.

=====================  ==============================  =============
Item                   Value                           Note
=====================  ==============================  =============
Core                   115.02 x 170.10 um              2,130 sites, 630 rows
Die                    117.18 x 172.80 um              instance pitch 172.80 um
Utilisation at start   52.0%                           cells, taps and macros
Aspect                 1.47                            die height over width
=====================  ==============================  =============

All coordinates in this document count from the lower left corner of the
die.

2. Macro placement
==================

The macros are placed from the data flow, in three columns from west to
east.

- The pilot buffers stand in one column west of centre, mirrored so that
  their pins face east towards the lanes. Antenna 0 is at the bottom, and
  the column spreads evenly between the two LLR fences. The channel between
  the west pins and the column (16.0 um) holds ingest, the energy detector
  and the sequencer.
- The coefficient table stands at the centre of the lane region, level with
  the middle of the pilot column. The lanes of port q = 0 sit west of it and
  those of port q = 1 east of it, and the two lanes of antenna a sit level
  with pilot buffer a. Each side is 13.8 um wide. At the centre of the core
  instead, the east side would keep only 7 um.
- The estimate buffers stand in two columns of two at the east edge, the
  western column mirrored, so that both face the 13.0 um channel between
  them, which holds the output stage and the stream readers. The eastern
  column is flush with the core edge to avoid a sliver of short rows.

The placement is listed below. The floorplan script snaps each origin to the
site and row grid.

==============  ===========  ==============  ========================
Instance        Orientation  Origin (um)     Pins face
==============  ===========  ==============  ========================
u_pilot_ram[0]  MY           17.08, 17.28    east, lanes of antenna 0
u_pilot_ram[1]  MY           17.08, 56.16    east, lanes of antenna 1
u_pilot_ram[2]  MY           17.08, 95.04    east, lanes of antenna 2
u_pilot_ram[3]  MY           17.08, 133.92   east, lanes of antenna 3
u_coef_ram      R0           47.57, 65.34    west, lanes of port 0
u_est_ram[0]    MY           69.70, 42.12    east, output channel
u_est_ram[1]    R0           99.38, 42.12    west, output channel
u_est_ram[2]    MY           69.70, 88.56    east, output channel
u_est_ram[3]    R0           99.38, 88.56    west, output channel
==============  ===========  ==============  ========================

The gaps of about 17 um between the pilot buffers, and the free strip along
the pin edge of every memory, leave room for the hold buffers of the memory
inputs. The estimate columns end 40.8 um short of the north and south core
edges, and these two corners of the east edge carry the estimate pins.

3. Pins
=======

Pins sit on the horizontal layer M4 on the west and east edges and on the
vertical layer M5 on the north and south edges. Both layers have a track
pitch of 0.048 um in the technology LEF. The planning pitch is three tracks
(0.144 um), which leaves a free track on each side of every pin for access.
The counts against the edge lengths are given below.

=====  ====  =====  ===========  ==============  ===========
Edge   Pins  Layer  Length (um)  Slots at 0.144  Use
=====  ====  =====  ===========  ==============  ===========
West   226   M4     172.80       1,200           19%
East   282   M4     172.80       1,200           24%
North  265   M5     117.18       813             33%
South  265   M5     117.18       813             33%
=====  ====  =====  ===========  ==============  ===========

The west edge holds the APB port with pclk and presetn in its upper part
(83 pins), clk and rst_n at its middle (y = 86.4 um), the pilot stream below
them (115 pins) and the scan ports in its lower part (26 pins). The east
edge holds the served stream in its north-east corner and the interferer
stream in its south-east corner, 141 pins each over 20.2 um of the 40.8 um
free of macros. The north and south edges hold the LLR bus only.

3.1 LLR pins
------------

The 265 LLR pins of each edge lie on every third M5 track, 0.144 um apart,
and span 38.04 um. They fit the 40 um band with about 1 um to spare at each
end. The band is centred on the pilot-buffer column (x = 25.44 um). The pin
of index k (data bits 0 to 255, then tag bits 0 to 7, then valid) sits at
x = 6.396 + 0.144 k um, from 6.396 um to 44.412 um, on the same M5 track on
both edges. Each south pin therefore has the offset and layer of its north
partner, and the pins of abutted instances touch.

4. LLR band
===========

The LLR band is the strip from x = 5.40 um to 45.41 um, 1 um beyond the
outer pins, over the full height and above the pilot-buffer column. The
memories block only M1 to M4, so the stage-to-stage wires cross the column
on M7 without taking tracks from the lanes. The band holds 625 M7 tracks, of
which the supply straps take about 80, and the 265 stage-to-stage wires use
half of the rest.

The stage-1 flops are fenced in a strip along the north edge and the stage-2
flops in a strip along the south edge. Each fence is as wide as the band and
deep enough in whole rows to hold its stage at half density. For 265 scan
flops and the clock gates of the data flops, about 100 um2, that is 19 rows
(5.13 um), from y = 166.32 um to 171.45 um and from 1.35 um to 6.48 um. Hold
and repair buffers are placed next to the fences but outside them, so both
boundary paths stay within about 10 um of the die edge, and the long wire is
the internal path from stage 1 to stage 2, about 164 um.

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
M6     horizontal  0.064       signals, clock trunk, supply straps
M7     vertical    0.064       signals, clock trunk, LLR stage-to-stage wires,
                               supply straps and pins
M8     horizontal  0.080       chip supply straps only
M9     vertical    0.080       chip supply straps only
=====  ==========  ==========  ================================================

6. Clocks
=========

clk enters at the middle of the west edge (y = 86.4 um), next to rst_n.
One balanced tree drives the flip-flops, the clock gates and the clock pins
of the nine memories. The memory clock pins (25 fF each) are taken off the
net before the tree is built and hung on the register tree afterwards,
because the tree builder otherwise gives them a separate, earlier branch.
The tree is built from BUFx12-class buffers, with the clock wires estimated
at the resistance of M5, and its trunk nets route on M6 and M7 at double
spacing. The targets are listed below.

=====================================  ==========  ==============
Figure (clk, slow corner)              Target      Limit
=====================================  ==========  ==============
Insertion delay from the clk pin       300 ps      350 ps
Skew over all registers                50 ps       80 ps
Port registers from the mean arrival   30 ps
Clock slew at register pins (TT)                   60 ps
=====================================  ==========  ==============

The tree has about 7,000 flip-flops, about 100 clock gates and nine memory
sinks (estimates). The farthest sinks are the estimate port registers in
the east corners, about 175 um from the clk pin, and the LLR strips, up to
130 um from it. Every clock gate sits next to the registers it drives, and
the tree builder balances the gated branches against the free ones.

pclk enters on the west edge with the APB pins and drives only the bridge
and its synchronisers. It has no timing relation to clk, and its tree is
not balanced against that of clk. In scan shift both clocks run at 100 MHz
and scan_en is buffered as a tree from its pin in the lower west edge.

7. Timing budget
================

7.1 Paths between registers
---------------------------

A path between two clk registers has 708.8 ps for its data, which is the
period less the setup uncertainty (25 ps), the on-chip variation of two
clock branches that split at the root (5% of 300 ps on each, 30 ps) and the
skew target (50 ps). The data path carries its own 5% late derate, and the
memories carry 10% because they have only a typical view, which takes the
read from 218 ps to 240 ps. The long paths named in the statement of work
are estimated below, with a flip-flop clock-to-output of 78 ps, a setup of
30 ps and gates of 25 ps to 45 ps.

=========================================  ================================  ========  =====
Path                                       Contents                          Estimate  Left
=========================================  ================================  ========  =====
Memory read to read register               read 240, wire, setup             282 ps    427 ps
Coefficient read register to four copies   fan-out 4 over about 15 um        197 ps    511 ps
Coefficient copy to first multiply stage   fan-out 52, partial products,     423 ps    286 ps
                                           five carry-save levels
Second multiply stage                      23-bit carry-propagate add        334 ps    375 ps
Accumulate                                 25-bit add and clear              371 ps    338 ps
Round and saturate to write data register  25-bit add, clamp                 444 ps    265 ps
Detector threshold compare                 37-bit compare                    371 ps    338 ps
LLR stage 1 to stage 2                     164 um of M7, one BUFx4           208 ps    501 ps
=========================================  ================================  ========  =====

The lane operands come from the read registers at the memory pins, with no
logic between the memory and the register, so the memory read is the whole
of its stage. The LLR wire (about 2.1 kohm and 24 fF on M7) adds about
25 ps, so the band is set by its tracks and not by its timing.

7.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The part
of the period that a budget leaves inside the block, less the setup
uncertainty, is given below with the estimated need of the path. The port
registers may be clocked up to 30 ps from the mean, and the on-chip
variation of their clock is up to 15 ps, which both come out of the margin.

=====================================  =======  ========  ========  ======
Path                                   Budget   Inside    Estimate  Margin
=====================================  =======  ========  ========  ======
llr_in_* to stage 1                    407 ps   381.8 ps  136 ps    246 ps
llr_in_valid to stage-1 clock gates    407 ps   381.8 ps  180 ps    202 ps
Stage 2 to llr_out_*                   407 ps   381.8 ps  126 ps    256 ps
pil_* to input registers               366 ps   422.8 ps  136 ps    287 ps
pil_ready register to pin              366 ps   422.8 ps  134 ps    289 ps
est_* output registers to pins         326 ps   462.8 ps  134 ps    329 ps
est_*_ready to input registers         326 ps   462.8 ps  136 ps    327 ps
APB ports                              5 ns     4,975 ps
=====================================  =======  ========  ========  ======

An input path holds an input buffer, a few um of wire, up to two hold
buffers and the setup of its register. An output path holds the
clock-to-output of its register and a BUFx4 into the load of the
specification (4 fF on the LLR bus, 10 fF elsewhere). The two LLR budgets
add up to 814 ps against a period of 813.8 ps, so each block has 406.8 ps
inside, and the flat pair keeps the second 25 ps of uncertainty as margin.

7.3 Abutted pair
----------------

In itria_pair, stage 2 of u_north drives stage 1 of u_south over about
2 um. Each block meets its own LLR budgets, so the pair path has at least
25 ps of setup margin beyond the two port margins above. The clock trees of
the two instances share nothing below the chip's tree, so flat timing adds
the on-chip variation of both, about 30 ps at 300 ps of insertion. The pair
is timed flat for setup at SS and hold at FF.

7.4 Hold
--------

Hold is checked at the SS and FF corners with 8 ps of uncertainty. The
minimum delays are 0 on every port, the LLR bus included, so each block
repairs hold at its inputs against a neighbour that adds no delay. The
memories need 50 ps of hold on every input at every corner. That makes
about 630 inputs (73 for each pilot buffer, 74 for each estimate buffer and
42 for the coefficient table) with up to five hold buffers each, placed in
the gaps next to the pin edges.

8. Power grid and IR drop
=========================

8.1 Power estimate
------------------

The block power at full clock and 0.7 V is estimated below. The memories
are counted at the figures of the statement of work. The logic is counted
at 1.0 uW a cell.

=====================  ============  ========  ==========
Part                   Count         Each      Power (mW)
=====================  ============  ========  ==========
fakeram7_128x64        4             2 mW      8
fakeram_256x64         4             3 mW      12
fakeram7_256x32        1             3 mW      3
Logic                  48,000 cells  1.0 uW    48
Total                                          71
=====================  ============  ========  ==========

The logic figure rests on the typical Liberty. A clocked scan flop costs
about 1.8 fJ a cycle (0.6 fJ inside its clock pin and 2.5 fF of pin, wire
and tree buffers at 0.7 V), and a logic cell about 0.9 fJ for each output
transition. With 60% of the 7,000 flops clocked in a cycle and 0.2
transitions per cell and cycle, the logic takes 21 mW, or 0.44 uW a cell.
The grid is sized for about twice that, because the activity of the lanes
has not been measured. The sign-off power run on the workload replaces
this estimate. The total is 101 mA on each rail, or 3.5 W/mm2 over the die.

8.2 Grid
--------

The block grid is listed below. The M7 straps run over the full core
height and are the block's supply pins. The M5 straps run over the memories
as well and join their M4 supply pins.

=====  =================  ==========  =============  ====================
Layer  Shape              Width (um)  Pitch per net  Joined to
=====  =================  ==========  =============  ====================
M1/M2  followpin rails    0.018       0.54 um        M5 through V2 to V4
M5     vertical straps    0.12        5.4 um         M6, memory M4 pins
M6     horizontal straps  0.288       5.4 um         M7
M7     vertical straps    0.544       10.8 um        chip M8 at the feeds
=====  =================  ==========  =============  ====================

8.3 IR budget
-------------

The static drop may reach 3% (21 mV) of the 0.7 V supply on each rail. The
drops of the block grid and the modem grid add, so the block grid is sized
for 2% (14 mV) and 1% (7 mV) is left to the modem grid, from the bumps to
the feed points on M7.

The drop of each level is estimated for a strap fed at both ends and loaded
evenly, ``i r L^2 / 8``, with the current per um i that it collects, its
resistance per um r and the span L between its feeds. The mean current
density is 5.2 uA/um2. Resistances are the platform's values scaled to the
strap width, and the via figures assume two cuts at each rail crossing,
eight at M5 to M6 and six at M6 to M7. The levels are listed below.

==================  ============  =========
Level               Span (um)     Drop (mV)
==================  ============  =========
M1/M2 rails         5.4           0.28
V2 to V4            at M5         0.35
M5 straps           5.4           0.39
V5                  at M6         0.22
M6 straps           10.8          0.54
V6                  at M7         0.41
M7 straps           21.6          2.41
Total, mean load                  4.6 (0.66%)
Total, 1.5 x mean                 6.9 (0.99%)
==================  ============  =========

The lane region, taken at 1.5 times the mean density, stays at about half
of the 2% target. The M7 level grows with the square of the feed pitch, and
the lane region would reach 2% at an M8 pitch of 37 um.

8.4 Feeds
---------

The chip's M8 straps must cross the block at 21.6 um for each net, with
VDD at y = 5.4 + 21.6 n um and VSS at y = 16.2 + 21.6 n um (n = 0 to 7). The
die height is eight times that pitch, so each instance of the column has the
same feeds. Each net has at least 10 M7 straps and therefore at least 80
feeds, which carry at most 1.3 mA each at the mean load and up to 1.9 mA
over the lanes. The static IR
analysis of the block places its sources on M7 at these crossings, and its
figure is recorded against the 2% target.

=================================
r30: layouts and sign-off of 1.4
=================================

Release 1.4 was laid out twice in the 111.96 x 162.0 um die, each time as
the whole flow from synthesis in a build folder of its own, with the
settings of trial run c (run record r29): the macro arrangement of 1.2
fitted to the core, a placement density of 0.78, and all four HB cells
for hold after the tree. The two layouts share every stage up to the
routed database, which they reach byte for byte the same, and differ only
in the hold floor of the ECO stage on the sign-off parasitics.

- Layout a: ECO hold floor of 8 ps (``make finish-1.4
  R14=build/itria_ce_1_4a ECO_HOLD_FLOOR=8``).
- Layout b: ECO hold floor of 6 ps, the least hold slack that 1.4 must
  keep at FF in both modes; the settings committed in be4492e
  (``make finish-1.4``).

Layout b is the layout of 1.4. Its recorded sign-off (``make
signoff-run-1.4 SIGNOFF_FLAGS=--record`` on the build of be4492e) ended
**SIGNOFF PASS** with 30 checks passed and wrote its figures to
``runs/signoff.csv`` under itria_ce-1.4. Layout a was timed by the
sign-off command's parasitics, timing, power and grid checks alone
(``signoff run`` with ``--only``), on its rebuild of this session. Setup is
at SS, hold at FF; figures through the memories rest on the typical-only
SRAM models and are estimates.

Congestion
==========

Global route is the same for both layouts, that of trial run c. The first
routes overflowed by 9,114 tracks on 5,102 gcell edges, 700 of them short
edges beside pins, and the router's repair passes ended with no overflow.
The tightest window lies at (42.2, 27.4) um, beside pilot buffer 0, at
107% of what detailed routing can fill, and 0.3% of the die lies over
100%. The map is that of ``doc/trial_1_4.png`` (r29), hottest in the
channel between the estimate columns and around the coefficient table.
The global route used the layers as listed below; its wire is 461,641 um.

=====  =====
Layer  Usage
=====  =====
M2     18.4%
M3     36.5%
M4     30.4%
M5     31.2%
M6     25.1%
M7     37.7%
=====  =====

The flow's estimates at global route were +8.1 ps setup and +10.0 ps
hold. Detailed routing ended with 0 violations, 360,808 um of wire and
535,747 vias.

Layouts
=======

The two layouts are listed below, with the flow's figures at the ECO stage
and the sign-off command's on each final layout.

==================================  ================  ================
Figure                              a, floor 8 ps     b, floor 6 ps
==================================  ================  ================
ECO, before: setup, hold            +17.5, +8.0 ps    +17.5, +8.0 ps
ECO hold buffers added              1,014             0
ECO cells resized, moved            81, 42            0, 0
ECO nets rerouted                   4,768             0
Sign-off setup, func SS             +17.6 ps          +17.7 ps
Sign-off setup, shift SS            +315.2 ps         +311.3 ps
Sign-off hold, FF, both modes       +11.9 ps          +8.1 ps
Power as reported, TT               52.50 mW          52.33 mW
Cell area (area by origin)          8,200.3 um2       8,123.8 um2
Hold buffers in the final netlist   3,443             2,429
Cells over rows                     68.4%             67.8%
==================================  ================  ================

At a floor of 8 ps the ECO stage lifted hold from +8.0 to +11.8 ps by its
own reading with 1,014 buffers, 76.5 um2 of cells and 4,768 rerouted nets,
for slack that no target asks; the sign-off timing of layout a read
+11.9 ps at FF in both modes, and its instance power is 29.50 mW against
29.33 mW of layout b. Layout b keeps the +8.0 ps that the route left,
which the sign-off timing reads as +8.1 ps, 2.1 ps over the 6 ps target;
its ECO stage adds nothing, and it is released.

Cells by origin
===============

Each cell of the final netlist is traced to what made it: a cell of the
synthesis netlist (resized or not), or a cell that a flow stage added, by
its name and, for the hold buffers, by the pins that its chain reaches
(``make area-origin-1.4``, ``flow/area_origin.py``). The table lists count
and area in um2 of 1.2 (run record r23) and the two 1.4 layouts.

==========================  ================  ================  ================
Origin                      1.2               1.4 a             1.4 b
==========================  ================  ================  ================
Synthesis                   40,379, 7,224.9   40,349, 7,220.8   40,349, 7,220.8
of which resized by repair  4,538, 11.9       4,671, 8.2        4,671, 8.2
Setup and slew repair       3,239, 241.4      3,445, 256.1      3,445, 256.1
Port buffers                1,008, 76.7       1,008, 76.2       1,008, 75.0
Scan enable tree            552, 47.7         541, 46.3         541, 46.3
Clock gates                 144, 39.9         144, 39.9         144, 39.9
Clock tree                  720, 124.5        642, 111.1        642, 111.1
Hold, input port paths      1,427, 135.4      1,531, 141.3      1,229, 118.5
Hold, scan shift hops       229, 15.5         494, 34.7         251, 16.8
Hold, memory paths          639, 42.5         635, 47.9         512, 38.7
Hold, functional paths      358, 25.9         783, 56.1         437, 30.6
Spares and their ties       532, 59.3         532, 59.3         532, 59.3
Taps                        3,731, 108.8      3,488, 101.7      3,488, 101.7
All cells                   52,977, 8,155.2   53,611, 8,200.3   52,597, 8,123.8
Fill (not counted)          506.4             396.0             392.7
Decap (not counted)         7,014.6           3,339.6           3,419.4
Rows                        15,730.0          11,989.8          11,989.8
Cells over rows             51.8%             68.4%             67.8%
Cells and macros over core  60.1%             73.2%             72.8%
==========================  ================  ================  ================

The starting utilisation, synthesised cells and macros over the core, is
62.9% in 1.4 (52% in 1.2); the floorplan check holds it to that figure
within 3%.

Against 1.2, layout b saves 31.4 um2 of cells. The new tree of the
smaller core has 78 fewer cells (13.4 um2), the HB3 and HB4 cells that the
repair after the tree may now use carry long hold delays in one cell, so
the hold cells fall by 224 (14.6 um2 less), and the taps follow the rows
(7.1 um2). Setup and slew repair grows by 206 cells (14.8 um2); which
nets they buffer was not traced. The 1,229 input port hold cells follow
from the locked port budgets, as r26 found for 1.3, and stay. The
synthesis cells that the repair resized number 4,671 and are together
8.2 um2 larger than synthesis made them (1.2: 11.9 um2). Whether any of
them drives less load than its size needs was not examined cell by cell,
and no sized driver was taken back: at 8.2 um2 the whole column is 0.1% of
the cell area. The hold cells after the tree are 1,192 (scan 139, memory
465, port 446, functional 142), and the repair at global route adds the
rest; layout b's ECO stage adds none.

Paths by class
==============

The endpoints within 40 ps of failing were grouped by class, each class a
start and end register group with its units (``make path-classes-1.4``,
the own class timer on the final netlist with the sign-off parasitics of
each corner). Layout a was timed on its sign-off parasitics of this
session, layout b on those of its recorded sign-off.

======================  ============================  ============================
Mode, corner, check     a                             b
======================  ============================  ============================
func, SS, setup         130 endpoints in 29 classes,  126 endpoints in 28 classes,
                        worst +17.6 ps                worst +17.7 ps
shift, SS, setup        none within 40 ps             none within 40 ps
func, FF, hold          16,065 in 1,315 classes,      16,081 in 1,311 classes,
                        worst +11.9 ps                worst +8.1 ps
shift, FF, hold         1,713 in 761 classes,         1,716 in 760 classes,
                        worst +14.0 ps                worst +5.6 ps
======================  ============================  ============================

The worst setup classes are the energy detector's operand to its high and
low sums (4 endpoints, +17.6 ps in a) and the coefficient word to the
lane products (17 endpoints to ``high_i``, +17.7 ps in b and +17.9 ps in
a, and 14 each to ``high_q`` and ``low_q``); every other class of layout a
is at +22.4 ps or more. In the functional mode at FF the worst classes of
layout a end on scan inputs of registers: the shift hops between the
estimate readers' landing buffers (809 endpoints, +11.9 ps), the ingest
input register, and the output stage's rounding and queue words.

In the functional mode the own timer and the sign-off timing agree on the
worst hold path of both layouts (+11.9 ps and +8.1 ps). In the shift mode
they do not: the own timer reads +5.6 ps on layout b, from ``scan_in[6]``
to an operand register of the energy detector, and +14.0 ps on layout a,
where the sign-off timing reads +8.1 ps and +11.9 ps, the same worst path
as in the functional mode. The cause was not found, and the difference is
listed. The sign-off figure is the one that the 6 ps target is judged by;
the own figure of layout b is 0.4 ps under it.

Power by class
==============

The instance power of layout b is listed below against 1.2 (r23), in mW,
from the sign-off power check on the workload at TT (``make
power-table-1.4``).

===================  =========  =========
Class                1.2 (r23)  1.4 b
===================  =========  =========
memories             13.11      13.12
flip-flops           7.24       7.23
clock gates          0.18       0.18
clock tree buffers   3.56       3.22
hold buffers         0.76       0.73
combinational cells  4.85       4.85
total                29.70      29.33
===================  =========  =========

The sign-off command reports 52.33 mW (1.2: 52.70 mW), the instance power
plus the memory power of the locked limits (ITRIA-CE integration notes,
section 7). The 0.37 mW saved is the smaller tree.

IR drop per rail
================

The grid check of the sign-off command, fed by ideal sources at the 200
feed points of ``signoff/itria_ce_1_4.feeds.toml`` and loaded at the
sign-off power, gave the drops listed below.

=====  ===============  ===========================  ===============
Rail   Worst drop       Place                        Limit
=====  ===============  ===========================  ===============
VDD    4.93 mV, 0.70%   coefficient table,           3% (design 2%)
                        near (49.1, 81.2) um
VSS    5.04 mV, 0.72%   the same                     3% (design 2%)
=====  ===============  ===========================  ===============

Own checks
==========

On the build of layout b: ``check-feeds-1.4`` passed; ``check-clock-1.4``
read an insertion of 244.2 ps, a skew of 32.6 ps, memories clocked at
211.7 to 220.7 ps, 772 tree cells and 10.1% SLVT cells (4,965 of 49,109);
``check-floorplan-1.4`` passed (12 chains, 456 spares in 38 clusters,
1.01% of placed cells); ``check-scan-final-1.4`` passed 13 runs;
``check-reset-1.4``, ``check-equivalence-1.4`` passed;
``check-abutment-1.4`` found 265 of 265 pins touching in a pair of
111.96 x 324.0 um; ``check-pair-1.4`` found the views within 6.78 ps of
the flat timing (``est_int_ready`` hold at SS). The release run (r31)
runs the whole set again.

Not checked
===========

Layout a was not run through the own checks, and the sign-off command
ran only four of its groups on it (no DRC, LVS, IR, function or record
checks). The own class
timer's worst shift-mode hold figure differs from the sign-off timing's
(above), and the cause is not found.

=============================================
r10: ten-lane placement, clock tree and route
=============================================

The ten-lane netlist of r09 went through the flow on the new outline
(die 123.12 x 178.2 um) with the floorplan script, grid, clock tree and
repair settings of the eight-lane layout unchanged. Timing is at SS with
5% OCV and 25 ps uncertainty, hold at FF.

=========================  ========  ========  ==========  ==========
Stage                      WNS       TNS       Hold        Cells
=========================  ========  ========  ==========  ==========
Placement, ideal clocks    -35.2 ps  -66.8 ps  ..          45,644
Clock tree and repair      +15.3 ps  0         +10.0 ps    ..
Global route               +8.7 ps   0         +10.0 ps    ..
Final report               +14.6 ps  0         ..          52,116
=========================  ========  ========  ==========  ==========

Cell counts leave out taps (3,731) and fill. Utilisation was 58.8% after
placement and 61.1% at the end, and SLVT cells are 9.3% of the final
cells.

1. Placement
============

The three failing endpoints after placement were the top bits of the
detector's threshold product:

::

    u_edet.noise_six[1] -> u_edet.thresh_product[33]   -35.24 (VIOLATED)
    u_edet.thresh_product[34]                          -16.56 (VIOLATED)
    u_edet.thresh_product[32]                          -14.96 (VIOLATED)

The path is the 20-bit ripple add of the shift-and-add multiplier that
forms THRESH x noise once per symbol. Its start flop drove 20.5 fF before
repair (157 ps to QN at a 266 ps slew), and the adder is a chain of 17
full adders. The miss is 4.3% of the period, inside the 5% that the
placed design may show before the tree, and the repair after the tree
sizes the start flop's load away. No RTL change was made, and the path met
after the tree.

The slots were not placed by region. From the final DEF, the placer put
the cells of slots 0 to 4 at centroids (52, 146), (68, 67), (82, 167),
(66, 122) and (48, 163) um, with the four window rings between x = 31 and
47 um at y = 104 um, east of the pilot column and north-west of the
coefficient table. The congestion map shows the windows' operand muxes as
the densest area.

2. Routing
==========

Global route left 4 tracks of overflow on 4 gcell edges of M3 and M5, all
with free tracks, the tightest at (37.6, 83.2) um beside the window rings,
and 0.1% of the die above 100%. Detailed routing ended with no violation.
The floorplan was kept, because timing met at every stage after the tree
and the router filled the tight edges.

3. Worst paths at sign-off (r11)
================================

- Setup at SS, +19.8 ps: u_solver.g_slot[1].coef[1] to
  u_solver.g_slot[1].g_port[0].u_lane.low_i[17]. The time goes to the
  first multiply stage, a 14 x 5 product in a chain of nine full adders
  (0.32 ns to 0.97 ns of arrival).
- Hold at FF, +8.8 ps: u_ostage.u_srv_reader.g_hold[6].data[105] to
  g_hold[2].data[105], a shift of the reader's landing buffer between two
  adjacent flops with no logic between them.

Next, if margin is needed: a higher hold margin in the flow for the
landing buffers, and the lane's first multiply stage split at the five
coefficient bits.

================================
r09: first ten-lane synthesis
================================

The RTL with ten lanes in five slots (specification, section 5.4) and the
output stage with write queues and one read for both ports of a word was
synthesised with the flow's own script at commit 48f02ca.

::

    cells 41486
    registers 10662
    area 11038.889
    worst slack -140.7038          (ideal clocks, wires by fan-out, no repair)
    the clock of 814 ps is met with 6 ps to spare, by an estimate of the layout

The design grew by 14,829 cells over the eight-lane netlist of r01. The
registers by unit are listed below, from the synthesised netlist.

==========  =========  ==========================================================
Unit        Registers  Main content
==========  =========  ==========================================================
u_ostage    4,097      five rounding registers, four two-word queues, write data
                       registers, two seven-beat landing buffers
u_solver    3,427      four eight-entry window rings, five slot operand and
                       broadcast registers, ten lanes
u_edet      1,058      unchanged
u_ingest    1,028      last-word pulse added
u_llr       530        unchanged
u_seq       279        unchanged
==========  =========  ==========================================================

The cell area is 6,434.2 um2, and 11,038.9 um2 with the nine macros. At
the 52% starting utilisation of the statement of work this needs a core of
21,229 um2, so the outline was set again (floorplan and clocking
description, section 1.3). The planned size of about 48,000 placed cells is
corrected to the ten-lane figure measured at placement (r10).

The layout estimate's two slowest paths were a lane accumulator
(u_solver.first_p2 to u_solver.g_slot[4].g_port[1].u_lane.acc_q[24],
+6.0 ps) and the first multiply stage of a lane
(u_solver.g_slot[3].pilot[2] to g_slot[3].g_port[1].u_lane.low_i[17],
+7.0 ps). The ideal-wire figure of -140.7 ps comes from unrepaired
fan-out: the Gold bit of ingest drives the sign select of all 96
descrambled bits through one AND2x6 (fan-out 57) and an INVx1 (fan-out 27,
232 ps slew). Placement repairs such nets, so no RTL change followed, and
placed timing was taken as the judge (r10).

Not checked in this run: hold, clock tree and layout.

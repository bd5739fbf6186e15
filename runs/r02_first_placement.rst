=============================
r02: first global placement
=============================

The first synthesis was floorplanned, scan flops swapped in, placed and
stitched into twelve chains. Timing was read at SS with ideal clocks, 5%
OCV and 25 ps uncertainty.

::

    worst slack max 13.4
    tns max 0.0
    u_solver.g_antenna[2].g_port[1].u_lane.acc_q[24]   13.43 (MET)
    u_edet.square_i[33]                                20.97 (MET)
    u_edet.power[34]                                   24.43 (MET)

Setup met with 13.4 ps to spare, inside the 5% band of the period
(-41 ps), so no pipeline stage was added. The tightest paths were the lane
accumulator and the detector's squarer and power sum, with 45 endpoints
under 50 ps. Utilisation rose from 52.4% at the floorplan to 57.0%, and
SLVT stood at 12.2% of cells.

Not checked in this run: clock tree, hold, routing and the sign-off
command's layout checks (r03, r04).

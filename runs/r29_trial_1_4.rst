================================================
r29: trial of the 1.2 netlist in the 1.4 outline
================================================

Before the 1.4 floorplan was fixed, the 1.2 netlist (the synthesis of
``build/itria_ce_1_4``, equal byte for byte to that of 1.2) was placed,
given its clock tree and globally routed in the 111.96 x 162.0 um die,
with the macro arrangement of 1.2 fitted to the new core and a placement
density of 0.78. Each run went to global route in a build folder of its
own (``make grt-1.4 grt-pictures-1.4``). Slacks are the flow's estimates
after global routing with both corners loaded, setup at 813.8 ps.

Runs
====

The runs and their main figures are listed below. The overflow is that of
the first routes, before the router's repair passes; every run that
reached global route ended them with no overflow.

===  ========================================  ======  ======  ====================  ========  ==========
Run  Change                                    Setup   Hold    First-route overflow  Tightest  Hold cells
                                               ps      ps      tracks, edges         window
===  ========================================  ======  ======  ====================  ========  ==========
a    arrangement of 1.2, density 0.78,         +11.3   +10.0   9,589 on 5,441        106%      2,593
     HB1 and HB2 for hold
b    a with the estimate channel at 16.0 um    +13.0   +10.1   11,646 on 5,881       110%      2,646
c    a with HB3 and HB4 freed for hold         +8.1    +10.0   9,114 on 5,102        107%      2,429
d    c with the router spending spare slack    +11.4   -17.3   8,369 on 4,801        108%      2,105
     on area
===  ========================================  ======  ======  ====================  ========  ==========

Two more runs stopped before global route. The stock power recovery at
global route stops in the flow's report with two corners loaded, and
nothing was measured. An estimate channel of 11.0 um stopped in the tree
stage, where the scan order walk met a flop on a clock net that it had not
reached; it was not pursued.

Reading the map
===============

The scan-swapped netlist fills 62.7% of the rows at global placement, and
the cells at global route (with the macros) fill 73% of the core. The map
of run a, drawn by the open router on the same placement with the flow's
layer adjustment, is committed as ``doc/trial_1_4.png``. It is hottest in
the channel between the two estimate columns, at the east side of pilot
buffers 0 and 1, where the lane slots meet the window rings, and around the
coefficient table. The tightest window of the flow's router lies at
(43.3, 27.4) um, beside pilot buffer 0.

A wider estimate channel (run b) took its width from the logic between
the coefficient table and the estimate buffers, where the readers of the
output stage sit, and the overflow rose by a fifth with the tightest
window moving there, so the channel stays at 13.0 um. Freeing HB3 and HB4
(run c) put a long hold delay into one cell and cut 164 hold cells and
9.8 um2 at the same hold slack, and is kept. Spending spare slack on area
(run d) cut hold and repair cells but broke hold by 17.3 ps at global
route and grew the tree by 208 buffers, and was dropped.

What follows
============

The 1.4 settings are those of run c: the arrangement of 1.2, density 0.78
and all four HB cells for hold. The layouts are in run record r30.

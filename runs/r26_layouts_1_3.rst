=====================================
r26: layouts of 1.3 at 739.8 ps
=====================================

Release 1.3 was laid out four times, each a whole flow from synthesis at
739.8 ps in ``build/itria_ce_1_3`` on the floorplan of 1.2, judged after
the clock tree by the worst paths and the hold buffers by class
(``flow/hold_classes.py``), and runs c and d through routing, the ECO
stage on sign-off parasitics and the sign-off command. Setup is at SS,
hold at FF; slacks after the tree and global route are the flow's
estimates with both corners loaded.

Runs
====

The runs and their main figures are listed below.

===  =================================================  ======  ======  =====  =====  ============  ========
Run  Change                                             Tree    Route   ECO    ECO    Hold buffers  Power
                                                        setup   setup   setup  hold   tree + route  mW
===  =================================================  ======  ======  =====  =====  ============  ========
a    first 1.3 RTL, flow of 1.2 without HB cells        +13.0   ..      ..     ..     2,197 + ..    ..
b    a with the estimate and pilot port registers at    +13.2   ..      ..     ..     2,314 + ..    ..
     their pins and the gates of the input port
     registers one tree level earlier
c    a with the port registers at their pins            +13.2   +26.5   +32.3  +8.4   2,598 + 751   57.66
d    c on the corrected reader (commit 1ad592c)         +21.2   +15.4   +19.8  +8.0   2,592 + 698   ..
===  =================================================  ======  ======  =====  =====  ============  ========

Figures marked .. were not taken: runs a and b were judged after the tree,
and the power of d is that of its sign-off (r27). Run c was timed by the
sign-off command at +32.6 ps setup at SS and +9.0 ps hold at FF, with 29
checks passing; its RTL had the reader fault that the transfer trace
comparison then found (the beat count released a skid beat's credit too
early), and run d is the same flow on the corrected RTL.

Floorplan repair
================

At 739.8 ps the floorplan step's setup repair finds 24 failing endpoints
and resizes about 5,800 cells. Run with the flow's stock floorplan step,
where no dont-use list is set yet, the same repair chose 7,197 xp cells
(4,905 ``INVxp33``, 1,061 ``INVxp67``, 730 ``NOR2xp67``, 407
``NAND2xp67`` and others), which every later step bars. ``flow/dont_use.tcl``
sets the list in the floorplan step's first hook, and runs a to d have no
xp cell. Release 1.2 found no setup failure at the floorplan at 813.8 ps,
so its repair sized nothing; its 1,319 xp cells are the HB hold cells
that its tree step frees on purpose. Release 1.3 repairs hold with buffers
alone.

Hold buffers by class
=====================

Each chain of hold buffers was followed to the pins it reaches and back
to its driver. The classes after the tree of run a, the run that decided
the fix, and of the final netlist of run d are listed below, with those of
the final netlist of 1.2.

================  =============  ==============  ===============
Class             a, after tree  d, final        1.2, final
================  =============  ==============  ===============
Port paths        1,275          1,484           1,427
Functional paths  772            1,545           977
Scan shift hops   132            241             229
Memory paths      18             20              20
Total             2,197          3,290           2,653
================  =============  ==============  ===============

The port paths are the largest class. Nearly all of them sit between the
LLR and pilot input pins and their first registers (738 and 346 buffers
in run a), and the rest on the APB inputs. The input budgets count from
the mean clock arrival with a minimum delay of 0, and the derate of 5%
applies to the clock path of the reference register and to that of the
capturing register below their common root buffer. On the 1.2 block this
asks about 37 ps of the path from ``llr_in_data[17]`` to its stage-1
register (reference clock 131.0 ps early, capture clock 153.2 ps late,
8 ps uncertainty, 6.8 ps library hold), against 22 ps for the input
buffer and wire.

Run b moved the clock gates of the LLR stage 1 and pilot input registers
from their leaf buffers to the nets above them, so that those registers
are clocked one buffer earlier. Port path buffers fell from 1,275 to 863,
but functional ones rose from 772 to 1,271, on the register-to-register
copies that follow (stage 1 to stage 2, input register to the pilot
FIFO), and the total rose by 117. A pure pipeline from the input pins to
the output pins must hold this delay somewhere, and the output pins' own
minimum delay of 0 leaves only a few ps before hold fails there too, so
the move was taken back, and the class stays buffered. Placing the port
registers at their pins added about 400 buffers after the tree (run c
against a), 350 of them on functional paths, which the record does not
trace further. The 1.3 hold
buffers cost more power than the HB cells of 1.2, which 1.3 does not use.

Paths by class
==============

The endpoints of run d within 20 ps of failing, by class, are in its
sign-off record (r27, ``make path-classes-1.3``).

Not checked
===========

Runs a and b were not routed, and their power was not measured.

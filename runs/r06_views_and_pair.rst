=====================================
r06: hand-off views and pair timing
=====================================

The LEF abstract and Liberty views at SS, TT and FF were written from the
routed block, each corner in a session of its own. Two instances were
abutted and their boundary paths timed flat from the routed netlists and
again with the views.

The router's timing model came out 14 to 20 ps optimistic on every output:
its clock-to-output arcs carry no derate, while its setup and hold arcs do.
With the raw model the comparison failed on 2,278 pins at SS. The views now
keep the tool's setup and hold arcs and replace every clock-to-output arc
by one measured on the derated block over clock slew and load. Reading each
instance's SPEF with a path prefix left the boundary nets partly
unannotated, so the pair's SPEF is joined into one file first.

The comparison after both fixes is listed below (1,795 setup and 1,791
hold boundary pins per corner).

======  ======  =======================  ====================
Corner  Check   Worst model - flat (ps)  Worst LLR link slack
======  ======  =======================  ====================
SS      setup   -6.46                    498.5
SS      hold    +4.17                    131.1
TT      setup   -4.54                    584.9
TT      hold    +3.85                    86.2
FF      setup   -3.54                    631.1
FF      hold    +3.61                    61.5
======  ======  =======================  ====================

Every south LLR pin matched its north partner in offset and layer, and two
instances placed by abutment touched on all 265 pins. Output slew tables
were measured at zero clock slew only.

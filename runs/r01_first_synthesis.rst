===================================
r01: first synthesis and lane count
===================================

The full RTL was synthesised at the slow corner with every unit at its
final width and all nine memories. Synthesis gave 26,568 cells in the
first run and 26,666 (7,333 registers, 84 clock gates; 26,657 after the last unit changes) once the last unit
files had settled, against the 48,000 placed cells of the statement of
work. The synthesis estimate met the 813.8 ps clock with 1 ps to spare.

::

    Note: [FLOW-040] 26666 cells, 7333 of them registers, area 8713.2;
    the clock of 814 ps is met with 1 ps to spare

1. Decision
===========

The solver schedule holds exactly eight MACs in a tap step (four antennas
by the two ports of a CDM group), so any other lane count needs a second
coefficient word per cycle and changes the architecture. The count stays at
the planned 8. The cell count lies more than 15% under the planned size, so
the planned size is corrected to the measured one and the design is neither
padded nor cut.

The outline is derived from this netlist at 52% starting utilisation
(standard cells 4,196.9 um2, macros 4,604.7 um2) and an aspect of 1.5.

The figures are listed below.

=====================  ================  ==================
Figure                 Plan              Run
=====================  ================  ==================
lanes                  8                 8
synthesised cells      ..                26,666
placed cells           48,000            32,551 (r02)
outline, die           about 110 x 165   108.432 x 162.0 um
core utilisation       52%               52.4%
=====================  ================  ==================

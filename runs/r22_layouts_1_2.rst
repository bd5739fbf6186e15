=====================================
r22: layouts of 1.2, power and clocks
=====================================

Release 1.2 was laid out seven times, each a whole flow from synthesis in
``build/itria_ce_1_2`` (or a scratch copy of it), judged by the sign-off
power check, the ECO stage's timing on sign-off parasitics, the own clock
arrival check against 1.1 and the comparison of the views with 1.1's. All
figures are at TT for power and at SS with sign-off parasitics for setup,
at FF for hold. Power figures rest on the typical-only memory models and
are estimates.

Runs
====

The runs and their main figures are listed below. Arrival is the largest
difference from 1.1 of any interface's minimum, mean or maximum clock
arrival at its port registers, at SS; views counts the Liberty arcs of SS
that moved by more than 10 ps.

===  ===================================================  =====  ====  =============  ========  =======  =====
Run  Change                                               Setup  Hold  Hold cells,    Instance  Arrival  Views
                                                          ps     ps    tree + route   power mW  ps
===  ===================================================  =====  ====  =============  ========  =======  =====
a    memory and bank gates, flow of 1.0                   +19.7  +5.8  2,419 + ..     29.73     -19.1    ..
b    a with HB delay cells for hold                       ..     ..    1,730 + ..     ..        ..       ..
c    b with a BUFx12 between the clk port and the root    +17.8  +7.3  1,772 + ..     29.15     +7.6     5,899
d    c with the HB cells on port paths taken back to      +29.2  +8.6  1,772 + 1,075  29.70     +7.7     4,728
     BUFx2 and BUFx4 (1,710 cells)
e    d with the port buffers and port registers at their  +22.3  +1.5  1,807 + 1,009  ..        ..       4,395
     1.1 places and cells, xp cells taken back
f    d on the corrected RTL (one gate for each array)     +16.2  +8.2  1,823 + ..     ..        +31.0    4,864
g    f without the root buffer                            +21.4  +2.3  1,743 + 910    ..        +22.1    4,828
===  ===================================================  =====  ====  =============  ========  =======  =====

Figures marked .. were not taken: runs b, e and f were judged at the
stage that decided them, and the power and hold of g are those of its
sign-off (r23).

Run a put the memories at 13.11 mW (31.0 mW in 1.1), flip-flops at 7.19 mW
(8.19) and the clock tree at 3.46 mW (3.96): 52.73 mW as reported, against
the goal of 53.0 mW. The HB cells of run b cut the hold buffers from 2,419
to 1,730 and their power from 0.83 to 0.38 mW (run c). Power recovery by
sizing down was tried on the tree database of b and changed none of its
52,612 cells, so it is not in the flow.

Clock arrival
=============

Run a's tree reached the port registers 6 to 19 ps earlier than 1.1's at
SS. A BUFx12 between the clk port and the root buffer, chosen from six
buffers timed on the tree database (+6 to +25 ps), moved every clk sink
alike, and runs c and d passed the arrival check within 7.7 ps at SS and
6.3 ps at FF. Run d's sign-off then failed the rtl check, besides the record check that
needs a recorded run: its reader
could not map the descriptor entries and hold tags, whose elements each
had a gate of their own, into registers. One gate for each array fixed
that (run f), but the tree builder then built a tree of 708 buffers
(1.0 has 808, both in seven levels) that reached the port registers about
24 ps later, and the same root buffer put them 16 to 31 ps late. Without
it (run g) they are 7 to 22 ps late at SS and 2 to 12 ps at FF, which
fails the 10 ps limit on 19 of 40 figures. A root buffer can only add
delay, so the miss stands in ``tb/pending``.

======================  ======================  ======================
Interface               g at SS, ps             g at FF, ps
======================  ======================  ======================
llr_in                  +15.2  +15.4  +15.5     +7.9  +8.2  +8.6
llr_out                 +14.7  +20.3  +16.2     +7.1  +7.9  +5.3
pil                     +12.8  +21.6  +22.1     +6.1  +11.5 +12.3
est_srv                 +15.7  +19.1  +16.7     +5.7  +3.7  +3.0
est_int                 +8.2   +14.9  +16.0     +2.6  +5.5  +8.7
apb (pclk)              +3.7   +2.6   +2.0      +3.4  +2.2  +1.4
======================  ======================  ======================

Views
=====

Run c's HB cells drove all 265 ``llr_out`` pins (slews of 1.17 ns at the
largest load), which run d took back. What remains are the estimate
outputs: their buffers stand up to 110 um from the east pins in 1.1 as in
1.2, and the slews and delays at the top of the load tables follow the
routes of those wires, up to 475 ps apart in d and 582 ps in g. Run e placed every port buffer
and port register where 1.1 has it, with 1.1's cells, and still left
4,395 arcs over 10 ps at SS, the estimate outputs unchanged, with 6.8 ps
less hold slack, so it was not kept. The LEF of every run equals 1.1's in
pins, layers and outline.

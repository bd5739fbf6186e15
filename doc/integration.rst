================================
ITRIA-CE integration notes
================================

ITRIA-CE is a flat ASAP7 hard macro that detects DMRS ports and estimates
the channel of one component carrier. The modem places four instances in a
column, north over south, and the 265-bit LLR bus from the demapper to the
LDPC decoder passes through each of them in two register stages. Pilots
and APB enter on the west edge, estimates leave on the east edge, and the
LLR bus enters on the north edge and leaves on the south edge.

The figures below are those of the ten-lane layout (run r10), of the sign-
off run on it (r11) and of its views (r14), unless they are marked as
estimates or as not yet measured. The outline is derived in the floorplan
and clocking description, section 1.3.

1. Block
========

The main physical figures of the macro are listed below.

=========================  =====================================  ==============================
Item                       Value                                  Status
=========================  =====================================  ==============================
Die                        123.120 x 178.200 um                   as built, r10
Instance pitch in column   178.2 um                               as built, r10
Orientation in column      R0 for every instance                  fixed
Signal layers              M1 to M7                               fixed
Supply pins                VDD on eleven and VSS on twelve M7     as built, r10
                           straps
Pins                       west 226, east 282, north and south    as built, r10
                           265 each
Supply                     0.7 V typical
Power on the workload      71.6 mW at the typical corner          sign-off run r11, estimate
=========================  =====================================  ==============================

2. Abutment
===========

The instances of a column abut with no channel between them. Each is placed
in R0, at the same x, with a y pitch equal to the die height. An instance
must not be mirrored, because its north and south pins would then no
longer meet.

The LLR pins are on M5, on every third M5 track (0.144 um), at the same x
on the north and south edges. The pins of the north edge are the inputs
and those of the south edge the outputs, in the order listed below.

=====================  ===================  =========================
North pin              South pin            x (um)
=====================  ===================  =========================
llr_in_data[i]         llr_out_data[i]      6.396 + 0.144 i
llr_in_tag[j]          llr_out_tag[j]       43.260 + 0.144 j
llr_in_valid           llr_out_valid        44.412
=====================  ===================  =========================

Each south pin of the north instance therefore touches the north pin of the
same bit in the instance below, with no routing between them. The demapper
above the top instance and the decoder below the bottom one must bring
their LLR pins to the same x and layer, or route to them. In the layout as
built every south pin matches its north partner in offset and layer, and
two instances placed by abutment from the abstract in views/ touch on all
265 pins (run r14).

3. Clocks, resets and scan
==========================

The requirements on the clock, reset and test pins are listed below.

==================  ====================================================================
Pin                 Requirement
==================  ====================================================================
clk                 1228.8 MHz (813.8 ps), entering at the middle of the west edge
                    (y = 89.244 um)
pclk                100 MHz, with no phase relation to clk, on the upper west edge
rst_n               asynchronous at the pin, low for at least 8 clk cycles with clk
                    running. pclk must run as well, because the APB side takes its own
                    copy of rst_n.
presetn             asynchronous at the pin, low for at least 2 pclk cycles with pclk
                    running
scan_en, scan_mode  1 in scan shift, 0 in functional mode
scan_in, scan_out   12 chains, 0 to 10 clocked by clk and 11 by pclk, on the lower west
                    edge
==================  ====================================================================

The chip's clock tree reaches the clk pin of every instance. The block's
insertion delay, from the clk pin to its registers, is contained in the
Liberty views (section 7). In run r11 its mean is 224 ps at SS, against a
limit of 350 ps. The chip tree must clock each instance pin that much
earlier than its own registers, so that the mean arrival at the port
registers of ITRIA-CE matches that of the demapper, the decoder and the
other neighbours. The port registers of the block lie within 10.2 ps of
that mean (target 30 ps).

The core reset acts on clk as stated in the specification, section 4.1.
pil_ready and the estimate valids go low on the first clk edge at which the
synchronised reset is seen, the third or fourth edge after rst_n falls, and
a beat on that edge still transfers. After the reset CTRL.ENABLE is 0, so
software must restore the configuration and set ENABLE before the next
symbol. The APB reset clears only the bridge. Neither reset touches the LLR
bus.

In scan shift both clocks run at 100 MHz, scan_mode holds both
synchronised resets inactive and opens every clock gate, and the memories
are held disabled. There are twelve chains: 0 to 10 hold the clk flops,
961 or 962 each, and chain 11 the 87 pclk flops. Every scan flop has only
an inverting output, so a chain of odd length inverts.

4. Power
========

The block's supply pins are the M7 straps, 0.544 um wide at a pitch of
10.8 um for each net, over the full core height. There are eleven for VDD,
centred at x = 4.168 + 10.8 n um (n = 0 to 10), and twelve for VSS, centred
at x = 3.080 + 10.8 n um (n = 0 to 11). The modem's M8 straps must cross
them from east to west at 16.2 um for each net, and every crossing of two
straps of the same net is a feed point of the block. The feeds and the
shares of the IR budget are given below.

===============================  ======================================  ===================================
Item                             Value                                   Status
===============================  ======================================  ===================================
M8 pitch for each net            16.2 um                                 required
VDD strap positions              y = 4.05 + 16.2 n um, n = 0 to 10       from the south edge
VSS strap positions              y = 12.15 + 16.2 n um, n = 0 to 10      from the south edge
Feeds                            121 for VDD, 132 for VSS                as built, r10
Current for each net             102.3 mA at 71.6 mW and 0.7 V           sign-off power, workload, r11
Current per feed                 0.85 mA (VDD) and 0.77 mA (VSS) mean    largest feed not yet measured
Static drop, whole path          3% (21 mV) on each rail                 specification limit
Block grid share                 2% (14 mV)                              0.88% VDD, 0.87% VSS measured, r11
Modem grid share                 1% (7 mV), bumps to the M7 feeds        for the chip
===============================  ======================================  ===================================

The instance pitch of 178.2 um is eleven M8 pitches, so every instance of
a column sees the same feeds when the column starts on the chip's strap
grid. A column of four draws about 409 mA on each rail, at a density of
about 3.26 W/mm2, and the modem grid must bring that current to the feeds
within its 1% share. The power figure holds the memories at an estimate
that is likely high. The grid and its IR analyses are described in the
floorplan and clocking description, section 8.

5. LLR bus
==========

Each instance passes the LLR bus on in exactly two clk cycles, unchanged,
so a column of four adds eight cycles between the demapper and the
decoder. The LLR stages have no reset and ignore both resets, so resetting
one estimator does not break the chain. After power-up their valid flags
are unknown. Two cycles of llr_in_valid low flush one instance, and the
demapper must hold llr_in_valid low for eight cycles to flush a column of
four down to its bottom instance.

6. Boundary timing
==================

Port budgets count from the mean clock arrival at the registers of the
block. The budgets of the block, which the neighbours must leave to it, are
listed below.

=====================  =========  =========  ===============================
Ports                  Input      Output     Neighbour
=====================  =========  =========  ===============================
llr_in_*, llr_out_*    407 ps     407 ps     demapper, decoder, abutted
                                             instances
pil_*                  366 ps     366 ps     pilot source
est_srv_*, est_int_*   326 ps     326 ps     MIMO and interference-rejection
                                             detectors
apb_*                  5 ns       5 ns       APB interconnect
=====================  =========  =========  ===============================

The minimum input and output delays are 0 on every port (design review,
R11). On the LLR bus this means that each side carries its own hold.
ITRIA-CE repairs hold at its LLR inputs against a neighbour whose output
changes at the mean clock arrival, and its LLR outputs change no earlier
than that arrival. A neighbour must do the same, so it needs no hold margin
from ITRIA-CE and gives none. Between two abutted instances this rests only on the flat
timing of the pair (section 8), because their clock trees share nothing
below the chip's tree.

7. Views
========

The hand-off views are listed below. The LEF abstract and the Liberty
views are kept in ``views/`` and renewed from the routed block by
``make handoff-views``. The other views are built in ``build/itria_ce``
and are not kept in the repository. Every timing figure through a memory,
in these notes and in the views, rests on the typical-only memory model
and is an estimate.

=========  ======================================================================  ================
View       Content                                                                 Status
=========  ======================================================================  ================
GDS        the finished layout, with cells and memories merged                     built from r10
LEF        ``views/itria_ce.lef``: every pin at its routed place and layer (M4 on  views/, r14
           the west and east edges, M5 on the north and south edges), VDD and VSS
           on the M7 straps of section 4, obstruction of M1 to M7 over the die,
           M8 and M9 free
Liberty    ``views/itria_ce_ss.lib``, ``itria_ce_tt.lib`` and                      views/, r14
           ``itria_ce_ff.lib``, at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
           (0.77 V, 0 C)
Netlist    routed Verilog netlist with scan chains and clock tree                  built from r10
SPEF       parasitics extracted from the routed layout                             built from r10
SDC        constraints of the functional and shift modes, with the port budgets    built from r10
=========  ======================================================================  ================

Each abstract pin matches the routed DEF in place and layer, and each of
the 253 M8 feed points of section 4 lies on an M7 strap of its net.

The Liberty views describe functional mode, with ``scan_en`` and
``scan_mode`` held at 0. The chip must set both pins to 0 in any timing
with the views, and time scan shift across the block from the netlist and
SPEF. Each view gives clk and pclk with their insertion, minimum period
and pulse width, a setup and a hold arc on each input, early and late
clock-to-output arcs on each output, the capacitance and maximum
transition of each pin, and the maximum load of each output. The pins in
the table below have fewer arcs.

==========================  ===============  ==========================================
Pin                         Arcs             Reason
==========================  ===============  ==========================================
scan_en, scan_mode          none             held at 0 in functional mode
rst_n, presetn              setup only       asynchronous, with no hold relation to a
                                             clock (section 3)
apb_paddr[1:0],             none             not read, because accesses are word
apb_pwdata[31]                               aligned and no register has bit 31
apb_prdata[31]              none             constant 0
==========================  ===============  ==========================================

The insertion is given from the clock pin to the earliest and the latest
clock pin of a register or memory, with the sign-off derates. Its values
for a rising edge with no slew at the pin are listed below.

======  ==================  ==================  ==================  ==================
Corner  clk earliest (ps)   clk latest (ps)     pclk earliest (ps)  pclk latest (ps)
======  ==================  ==================  ==================  ==================
SS      168.85              234.51              55.80               72.04
TT      126.45              174.96              42.15               53.98
FF      101.81              143.96              33.99               43.63
======  ==================  ==================  ==================  ==================

Each Liberty view is written in a session with its corner alone, from
constraints with no driving cell on the clock port, and holds the sign-off
derates inside the block. The block is timed there with the inputs of a
gate switching one at a time, as the sign-off timing does. Output arcs
take the late clock, setup arcs the early clock, and hold arcs the
reverse. Cells and wires are derated by 5%, and the memories by 10%
because they have only a typical view. The chip must therefore time the
view instances with no further derate.

8. Pair timing
==============

The views are checked against the layout on itria_pair, two instances
abutted as u_north over u_south. The pair is timed twice at each of the
SS, TT and FF corners. The first timing is flat, from the two routed
netlists with the SPEF of each read onto its instance. The second uses the
Liberty views of both instances, with no derate added to them. Every path
that crosses an instance boundary, the LLR link between the instances
included, must have the same slack in both within 10 ps. The flat timing
also checks setup at SS and hold at FF on the link itself. The clock port
of the pair feeds both instances with no wire and no driving cell, which is
the condition the views were written under.

The results of run r14 are listed below (1,795 setup and 1,791 hold
boundary pins at each corner).

======  ======  ===========================  ==========================
Corner  Check   Worst view minus flat (ps)   Worst LLR link slack (ps)
======  ======  ===========================  ==========================
SS      setup   -6.67                        499.5
SS      hold    +8.46                        126.2
TT      setup   -6.23                        580.8
TT      hold    +7.22                        88.1
FF      setup   -5.34                        624.3
FF      hold    +6.04                        66.4
======  ======  ===========================  ==========================

Every worst difference is on scan_in[6] of u_north. The worst difference
of each port group at SS is given below.

=====================  ==========  =========
Ports                  Setup (ps)  Hold (ps)
=====================  ==========  =========
llr_in_*, llr_out_*    -0.21       +0.45
pil_*                  -0.09       +0.42
est_*                  -0.52       +1.45
apb_*                  -0.18       +0.39
scan_in, scan_out      -6.67       +8.46
rst_n, presetn         +0.09       none
=====================  ==========  =========

The scan inputs differ most because their nets run from the pin to a
buffer deep in the block, with 6 to 20 fF on the pin. The view gives that
net as a pin capacitance, so the driver outside sees it as one lumped
load, while the wire's own delay is taken into the arcs. The difference
grows with the pin capacitance, to 8.46 ps on scan_in[6] (19.6 fF). On
each instance apb_paddr[1:0], apb_prdata[31], apb_pwdata[31], scan_en and
scan_mode are untimed in both timings, so they are not compared.

The clock-to-output arcs and the insertion of the views are measured on
the derated block, since the router's own model leaves the derate out of
them. Output slews were measured at zero clock slew only.

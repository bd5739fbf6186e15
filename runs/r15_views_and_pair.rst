==========================================
r15: kept hand-off views and pair timing
==========================================

The LEF abstract and the Liberty views at SS, TT and FF were written again
from the routed ten-lane layout of r10 and are now kept in ``views/``.
``make handoff-views`` builds them and copies them there, and two
``[[rebuilt]]`` entries make the sign-off command compare the kept views
with the ones just built. The abutment and pair checks now read the kept
views.

::

    PASS  rebuilt      4 of 4 items passed, 9 s
    FAIL  rebuilt      2 of 4 items passed, 6 s
            fail views/itria_ce.lef: differs from build/itria_ce/views/itria_ce.lef
            fail views/itria_ce_ss.lib: 2 entries differ from build/itria_ce/views/itria_ce_ss.lib:
                 itria_ce/bus/llr_in_data[0]/timing/rise_constraint/values (-49.75 against -79.75), ...

The second run had llr_out_data[0] of the kept LEF moved by one track and
the setup arc of llr_in_data[0] in the kept SS view moved by 30 ps. Both
files were restored afterwards. The faults check then passed 8 of 8 in
475 s, with the two view faults planted in ``views/``.

1. APB inputs
=============

In r11 the pair check passed by 0.1 ps, with hold at SS on apb_penable
9.90 ps worse in the views than in the flat pair. The pclk side of the
views was examined first. The layout tool and OpenSTA give the same pclk
latency at the registers (55.80 to 72.03 ps at SS, within 0.01 ps), and
pclk has no driving cell in the view constraints or in the pair. The fault was
in the data path. apb_psel and apb_penable meet in an AND3 whose output
drives both B inputs of an AO32 gate (``_47906_``). The layout tool times
inputs of a gate that carry one signal as switching together, and OpenSTA
times them one at a time. That gate alone then read 11.2 ps faster for
hold and 5.9 ps slower for setup in the layout tool, and the views took
those figures. With the layout tool set to time the inputs one at a time
while the views are written, the block alone agrees with OpenSTA within
0.05 ps on apb_psel and apb_penable.

2. Clock insertion
==================

The extracted model gave the insertion at clk and pclk without the
sign-off derates, while every arc of the view holds them. It does not
enter the pair comparison, but a chip that balances its tree or reports
latency with the views reads it. The earliest and latest clock pins of
registers and memories are now measured on the derated block, over the
clock slews of the extracted tables.

======  ====================  =====================  =====================
Corner  Flat netlist (ps)     Views before (ps)      Views after (ps)
======  ====================  =====================  =====================
SS      clk 168.84 - 234.50   clk 177.74 - 223.35    clk 168.85 - 234.51
SS      pclk 55.80 - 72.03    pclk 58.74 - 68.61     pclk 55.80 - 72.04
TT      clk 126.48 - 174.93   clk 133.11 - 166.63    clk 126.45 - 174.96
FF      clk 101.81 - 143.93   clk 107.17 - 137.10    clk 101.81 - 143.96
======  ====================  =====================  =====================

3. Pair boundary timing
=======================

``make check-pair`` on the kept views passed at every corner.

::

    corner check    pins   worst difference (ps)  pin                             link slack (ps)  port slack (ps)
    ss     setup    1795                   -6.67  u_north/scan_in[6]                       499.48            78.62
    ss     hold     1791                   +8.46  u_north/scan_in[6]                       126.19            38.84
    pair check: PASS: 0 failures over 3 corners, tolerance 10 ps

The worst difference, views minus flat, of each port group before and
after the fix is listed below.

=========  =====  ===============  ===============  ===============
Ports      Check  SS before/after  TT before/after  FF before/after
=========  =====  ===============  ===============  ===============
apb_*      setup  -6.60 / -0.18    -4.72 / -0.20    -3.67 / -0.17
apb_*      hold   -9.90 / +0.39    -6.75 / +0.34    -4.94 / +0.27
scan_*     setup  -6.67 / -6.67    -6.23 / -6.23    -5.34 / -5.34
scan_*     hold   +8.46 / +8.46    +7.22 / +7.22    +6.04 / +6.04
llr_*      setup  -0.21 / -0.21    -0.22 / -0.22    -0.14 / -0.14
llr_*      hold   +0.45 / +0.45    +0.34 / +0.34    +0.24 / +0.24
pil_*      setup  -0.09 / -0.09    -0.08 / -0.08    +0.04 / +0.04
pil_*      hold   +0.42 / +0.42    +0.30 / +0.30    +0.22 / +0.22
est_*      setup  -0.52 / -0.52    -0.67 / -0.67    -0.61 / -0.61
est_*      hold   +1.45 / +1.45    +1.28 / +1.28    +1.09 / +1.09
=========  =====  ===============  ===============  ===============

The scan inputs were not changed by the fix. Their nets run from the pin
to a hold buffer deep in the block, with 6 to 20 fF on the pin. The view
gives that net as a pin capacitance, which the driver in the pair sees as
one lumped load, while the arcs take the wire's own delay from an ideal
edge at the pin. The difference follows the pin capacitance: 8.46 ps for
hold on scan_in[6] (19.6 fF), 6.69 ps on scan_in[5] (17.2 fF), 3.56 ps on
scan_in[0] (14.1 fF) and 1.45 ps on est_int_ready (7.7 fF). A buffer at
each scan input pin would remove it, and the coming layout with its new
scan order is the place for that. In functional mode the scan inputs are
not captured, so these arcs matter least.

Every south LLR pin of the kept LEF matched its north partner (265 of
265, on M5), and two instances placed from it touched on all 265 pins.
Each of the 253 feed points lies on an M7 strap of its net, every pin
matches the routed DEF in place and layer, and the obstruction covers M1
to M7 with M8 and M9 free.

Not checked: the whole sign-off and CI, which these changes do not
touch; a chip route onto the M7 supply pins, which the M7 obstruction
overlaps; and output slews at a clock slew other than zero.

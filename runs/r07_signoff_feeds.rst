=========================================
r07: sign-off with crossings and M8 feeds
=========================================

The whole sign-off ran again on the layout of r03 after the configuration
listed the APB crossings, allowed the reserved APB bits and fed the grid at
the 200 crossings with the modem's M8 straps. The settled testbench
replaced the one that was mid-change in r04.

::

    PASS  crossings    3 of 3 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 100 points of power.sources
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for itria_ce

Every check passed but record, which needs one run with the figures
written to runs/signoff.csv (r08).

The figures that moved are listed below.

==================  =====================  =====================
Figure              r04                    r07
==================  =====================  =====================
IR drop             0.65%, all M7 pins     0.90% (6.3 mV), M8 feeds
crossings           734 unlisted           all listed
structure           4 unlisted bits        allowed with reasons
mutants             bench mid-change       27 of 30, 20 of 20
gatesim             stalls failed          24 of 24
==================  =====================  =====================

The rtl check proved all but 152 of 23,194 compare points, all in the
detector's squarer, which rest on 20,000 random cycles. Equivalence and
the rtl check compare functional mode only, with scan held off.

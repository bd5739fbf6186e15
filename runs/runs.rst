=================
ITRIA-CE runs
=================

Every run that decided something is listed below, with the stage it
reached and its main figures. Setup slack is at SS with 5% OCV and 25 ps
uncertainty, hold at FF. Figures through the memories rest on the
typical-only SRAM models and are estimates.

====  ==========  ============  ======  =======  ======  ========  =====  ========  ============================
Run   Commit      Stage         WNS ps  TNS      Hold    Overflow  DRC    Area um2  Record
====  ==========  ============  ======  =======  ======  ========  =====  ========  ============================
r01   64d47a8     synthesis     +1      0        ..      ..        ..     4,241     r01_first_synthesis.rst
r02   64d47a8     placement     +13.4   0        ..      ..        ..     4,241     r02_first_placement.rst
r03   17bc0b6     route         +10.4   0        +10.0   0         0      5,422     r03_first_route.rst
r04   17bc0b6     sign-off      +17.6   0        +8.3    0         0      5,422     r04_first_signoff.rst
r05   5d1a59a     CI trial      +13.4   0        ..      ..        ..     4,241     r05_ci_supply_pins.rst
r06   6df7c2d     views, pair   ..      ..       ..      ..        ..     ..        r06_views_and_pair.rst
r07   a0ffbea     sign-off      +17.6   0        +8.3    0         0      5,422     r07_signoff_feeds.rst
r08   7ff8b7b     sign-off      +17.6   0        +8.3    0         0      5,422     r08_clean_signoff.rst
r09   48f02ca     synthesis     +6      ..       ..      ..        ..     6,434     r09_ten_lane_synthesis.rst
r10   89bdb09     placement     -35.2   -66.8    ..      ..        ..     7,710     r10_ten_lane_layout.rst
r10   89bdb09     route         +8.7    0        +10.0   4         0      8,251     r10_ten_lane_layout.rst
r11   89bdb09     sign-off      +19.8   0        +8.8    4         0      8,251     r11_ten_lane_signoff.rst
r12   7339a18     sign-off      +19.8   0        +8.8    4         0      8,251     r12_recorded_signoff.rst
r13   35e0bfa     clean build   +19.8   0        +8.8    4         0      8,251     r13_clean_checkout.rst
r14   24d5fc1     bench         ..      ..       ..      ..        ..     ..        r14_mutant_survivors.rst
r15   c285c0c     views, pair   ..      ..       ..      ..        ..     ..        r15_views_and_pair.rst
r16   828227e     timing        +23.6   0        +8.7    ..        ..     8,129     r16_spares_scan_order_eco.rst
r17   cefb744     sign-off      +23.6   0        +8.7    4         0      8,129     r17_closing_signoff.rst
r18   8211be1     release       +23.6   0        +8.7    4         0      8,129     r18_release.rst
r19   1f51982     1.1 sign-off  +23.6   0        +8.7    4         0      8,129     r19_release_1_1_eco.rst
r20   38b08da     1.1 release   +23.6   0        +8.7    4         0      8,129     r20_release_1_1.rst
r21   38b08da     1.1 power     ..      ..       ..      ..        ..     ..        r21_power_of_1_1.rst
r22   3850392     1.2 layouts   +21.4   0        +2.3    ..        0      8,046     r22_layouts_1_2.rst
r23   1a30896     1.2 sign-off  +22.2   0        +2.6    ..        0      8,046     r23_signoff_1_2.rst
r24   1ec718f     1.2 release   +22.2   0        +2.6    ..        0      8,046     r24_release_1_2.rst
r25   1ec718f     1.2 at 739.8  -51.8   -10,079  ..      ..        ..     8,046     r25_release_1_2_at_739.rst
r26   1ad592c     1.3 layouts   +19.8   0        +8.0    ..        0      8,371     r26_layouts_1_3.rst
r27   6a061c8     1.3 sign-off  +26.1   0        +8.0    ..        0      8,371     r27_signoff_1_3.rst
r28   5a82dcb     1.3 release   +26.1   0        +8.0    ..        0      8,371     r28_release_1_3.rst
r29   be4492e     1.4 trial     +8.1    0        +10.0   0         ..     ..        r29_trial_1_4.rst
r30   be4492e     1.4 sign-off  +17.7   0        +8.1    0         0      8,022     r30_layouts_1_4.rst
r31   cf0ced6     1.4 release   +17.7   0        +8.1    0         0      8,022     r31_release_1_4.rst
r32   12b2eaf     RTL sweeps    ..      ..       ..      ..        ..     ..        r32_document_sweeps.rst
r33   12b2eaf     1.0 release   +23.6   0        +8.7    ..        0      8,129     r33_mutants_and_release_1_0.rst
r34   aabb00e     RTL sweeps    ..      ..       ..      ..        ..     ..        r34_spacing_sweeps.rst
r35   8992cd6     RTL sweeps    ..      ..       ..      ..        ..     ..        r35_single_spacings.rst
====  ==========  ============  ======  =======  ======  ========  =====  ========  ============================

The area column gives the standard-cell area without taps and fill. The
macros add 4,604.7 um2 in every run. Runs r01 to r08 are of the eight-lane
design, and r09 on of the ten-lane design. Runs r19 and r20 are of release
1.1, the 1.0 layout with the metal-only ECO of the pilot peak flag, and
r21 on of release 1.2, the power recovery, and r25 on of release 1.3, the
1351.68 MHz grade, and r29 on of release 1.4, the 1.2 block in the
162.0 um high outline. The figures of r22 are those of its last layout (g) at
the ECO stage, on sign-off parasitics, and those of r26 of its layout d
there. Run r25 times the 1.2 layout at 739.8 ps, before the 1.3 RTL was
fixed. The figures of r29 are the flow's estimates at global route of
its run c, whose settings 1.4 keeps, and those of r30 the recorded
sign-off of its layout b. Runs r32, r34 and r35 sweep the RTL of 1.4 in simulation for
the figures of the specification, and r33 signs off the rebuilt 1.0
layout under the release bars. The
synthesis slack of r01 and r09 is the layout estimate of synthesis, and
the overflow of r10 and r11 counts tracks over the adjusted capacity of
global route on gcell edges that still had free tracks.

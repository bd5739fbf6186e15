=================
ITRIA-CE runs
=================

Every run that decided something is listed below, with the stage it
reached and its main figures. Setup slack is at SS with 5% OCV and 25 ps
uncertainty, hold at FF. Figures through the memories rest on the
typical-only SRAM models and are estimates.

====  ==========  ============  ======  =====  ======  ========  =====  ========  ============================
Run   Commit      Stage         WNS ps  TNS    Hold    Overflow  DRC    Area um2  Record
====  ==========  ============  ======  =====  ======  ========  =====  ========  ============================
r01   64d47a8     synthesis     +1      0      ..      ..        ..     4,241     r01_first_synthesis.rst
r02   64d47a8     placement     +13.4   0      ..      ..        ..     4,241     r02_first_placement.rst
r03   17bc0b6     route         +10.4   0      +10.0   0         0      5,422     r03_first_route.rst
r04   17bc0b6     sign-off      +17.6   0      +8.3    0         0      5,422     r04_first_signoff.rst
r05   5d1a59a     CI trial      +13.4   0      ..      ..        ..     4,241     r05_ci_supply_pins.rst
r06   6df7c2d     views, pair   ..      ..     ..      ..        ..     ..        r06_views_and_pair.rst
r07   a0ffbea     sign-off      +17.6   0      +8.3    0         0      5,422     r07_signoff_feeds.rst
r08   7ff8b7b     sign-off      +17.6   0      +8.3    0         0      5,422     r08_clean_signoff.rst
====  ==========  ============  ======  =====  ======  ========  =====  ========  ============================

The area column gives the standard-cell area without taps and fill. The
macros add 4,604.7 um2 in every run.

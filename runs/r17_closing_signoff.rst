==================================
r17: closing sign-off, clean clone
==================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit cefb744 with an empty build folder and an empty environment apart
from the search path. It built the layout from the RTL through the ECO
stage, wrote the views, ran the sign-off command and then every own check.
The final DEF and the four views came out byte for byte those of the
layout of r16, and the ECO stage found nothing failing at the sign-off
parasitics and no edit, so it changed nothing.

Sign-off
========

The sign-off command ended::

    PASS  faults       9 of 9 items passed, 906 s
    OPEN  mutants      1 of 2 items passed, 1834 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN itria_ce (not signed off): 29 passed; open: mutants;
          not applicable: frozen, antenna, levels, record

All 29 judged checks passed but the mutant draw over all modules, which
stands in tb/pending (25 of 30, bar 26; the control draw caught 20 of 20).
The die-area goal is met at 21,940 um2. The recorded figures are in
runs/signoff.csv.

Own checks
==========

The own checks of make signoff gave the results below.

==================  ======  ============================================================
Step                Result  Figures
==================  ======  ============================================================
check-feeds         pass    the 253 committed feed points match the routed grid
signoff-run         pass    SIGNOFF OPEN, open on the mutant draw alone (exit 0)
check-clock         pass    insertion 238.8 ps, skew 29.8 ps, memories 208.9 to 215.0 ps,
                            SLVT 8.7%
check-scan-final    pass    12 chains and the port check, 13 of 13, on the final netlist
check-floorplan     pass    456 spare cells in 38 clusters, 1.00% of 45,644 placed cells
check-reset         pass    four-state reset of both domains
check-abutment      pass    265 of 265 LLR pin pairs on the kept LEF
check-pair          pass    worst view minus flat 3.3 ps (scan_in[3], hold at SS)
check-equivalence   pass    placed netlist equal to the RTL (functional mode)
==================  ======  ============================================================

Worst paths
===========

The worst setup path at SS and the worst hold path at FF are the same in
the functional and the shift mode, since the shift mode's other paths run
at 100 MHz. Their parts are given below.

===============  ======================================  ======================================
Part             Setup, SS, func and shift               Hold, FF, func and shift
===============  ======================================  ======================================
Start            u_solver.g_slot[1].g_port[1].u_lane     u_seq.ack_rdata[14]
                 .low_i[5]
End              same lane, product_i[21]/D              u_ingest.u_gold0.x1[16]/SI
Slack            +23.6 ps                                +8.7 ps
Launch clock     235.2 ps, through the multiply gate     120.0 ps
Capture clock    200.2 ps after the edge, through the    143.7 ps, through the Gold generator's
                 sum gate                                gate
Cells            726.0 ps: clock to output 74.3 ps and   32.8 ps clock to output
                 fourteen full adders and inverters
Wires            included in the cell stages             0.2 ps
Uncertainty      25.0 ps                                 8.0 ps
Library check    15.6 ps setup                           6.6 ps hold
Reconvergence    11.3 ps given back                      14.0 ps given back
===============  ======================================  ======================================

In the shift mode the worst setup path is the APB request address into
the sequencer's read data at +272.3 ps, timed by its set_max_delay of
813.8 ps, and the worst shift hold is the FF path above.

Next
====

- The mutant draw can close only through the sign-off command's proofs:
  four survivors stop at its fixed limits. With a command whose patience
  raises those limits, the check would be run alone with the patience that
  the measured proof times justify.
- Hold at FF (+8.7 ps) sits on shift hops that cross from one leaf group
  to the next. Ordering the leaf groups by clock arrival, so that each
  crossing goes from a later to an earlier branch, would remove most of
  the remaining shift hold buffers and raise that slack.
- The wire length rose by 3.9% (375,341 to 389,916 um) with the scan order
  and the spares. Global route still ends with 4 tracks of overflow on 4
  gcell edges that have free tracks, as in r10, and detailed routing is
  clean.
- The power figure counts the memories twice, because the locked limits
  add the statement of work's memory power to their Liberty views.

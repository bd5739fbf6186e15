==========================================
r11: first sign-off of the ten-lane layout
==========================================

The sign-off command ran on the routed ten-lane layout of r10 (outline of
commit 89bdb09), followed by every own check. It ended SIGNOFF FAIL, with
27 checks passed and three failed.

::

    FAIL  mutants   25 of 30 caught (at least 85 %)
    FAIL  faults    1 of 7 items passed
    FAIL  record    7 of 16 items passed
    figures: bench_symbol_cycles=17206 synth_cells=41477 die_area_um2=21940
             cell_area_um2=8250.6 power_mw=71.579 setup_slack_ns=0.019773
             hold_slack_ns=0.008755 timed_endpoints=45271

1. Failures
===========

- Mutants: five survivors, each traced by simulation to a change that no
  port shows (``tb/pending``). The draw over all modules misses its bar by
  one mutant. The control draw caught 20 of 20.
- Faults: six of the seven own-check faults found their built files
  missing. The build held 12 GB of older work folders, and past 3 GB the
  copies in which faults are planted leave out built files of over 1 MB,
  so the builds of the faults failed or the checks rebuilt the layout over
  the damage. The older folders were deleted and every layout fault now
  lists the files it needs.
- Record: the figures of the eight-lane layout were still recorded. The
  next whole run records the ten-lane figures (r12).

The IR check passed, but with the feed points of the eight-lane outline.
The feed points were generated again from the routed grid (253 points), a
make target now fails when they drift from it, and the IR check was run
again alone:

=====  ===========  ===============  =====
Rail   Feed points  Worst drop       Limit
=====  ===========  ===============  =====
VDD    121          6.16 mV, 0.88%   3%
VSS    132          6.07 mV, 0.87%   3%
=====  ===========  ===============  =====

The drop rests on the memory power of the statement of work and is an
estimate.

2. Own checks
=============

=========================  =============================================
Check                      Result
=========================  =============================================
Clock tree                 insertion 245.3 ps, skew 36.7 ps, memories
                           208.5 to 220.3 ps
SLVT share                 9.3% of 52,116 cells
Floorplan, scan targets    pass, 53.0% at the floorplan stage, 12
                           chains of 961 or 962 flops and one of 87
Scan shift, final netlist  12 of 12 chains
Four-state reset           0 unknown
Abutment                   265 of 265 LLR pin pairs
Pair boundary timing       pass, worst difference 9.90 ps (hold at SS,
                           u_north/apb_penable)
Equivalence                inconclusive after 900 s, see below
=========================  =============================================

The equivalence check of the placed netlist found no relation between the
registers within its 900 s budget, and naming the resets made it worse
(7,717 registers unknown). Synthesis was then made to write its inner
stages as hints, which leaves the netlist byte for byte the same, and the
check proved the placed netlist equal to the RTL in 21 s.

The pair check passes by only 0.1 ps at the APB inputs, where the views
read hold at SS 9.9 ps worse than the flat netlists (78.88 ps against
88.78 ps at u_north/apb_penable). The LLR paths agree within 6.7 ps.

3. Worst paths
==============

- Setup at SS, +19.8 ps: u_solver.g_slot[1].coef[1] to
  u_solver.g_slot[1].g_port[0].u_lane.low_i[17], the first multiply stage
  of a lane.
- Hold at FF, +8.8 ps: u_ostage.u_srv_reader.g_hold[6].data[105] to
  g_hold[2].data[105], a flop-to-flop shift in the reader's landing
  buffer.

Next: the whole sign-off again with the feed points and the fault needs
in place, recording the figures (r12).

============================================================
r32: spacing of back-to-back symbols and the pclk reset copy
============================================================

Two runs were added to a copy of the 1.2 testbench on the patched RTL of
1.2, which is the RTL of 1.4, to derive figures for the specification
(sections 3.1, 3.3 and 4.1). The patch is ``runs/r32_sweeps.patch``. It
applies to the patched testbench that ``make source-1.2`` writes, and the
simulator ran each run alone with the seed of the locked runs. Neither
run is part of the testbench or of CI. Each of the 2,976 spacing runs
ended with the testbench's own checks passing. The one reset copy run,
which sends no symbol, ended with the single error that no symbol was
checked.

Back-to-back spacing
====================

The run ``spacing`` configures one setting, sends five symbols back to
back with the source always valid and both sinks always ready, and prints
the cycle of each symbol's last closing beat. THRESH and the noise level
are 0xFFFF, so nothing is detected and the active sets follow SERVED. The
spacing is taken between the closing beats of symbols 0 to 3, since the
last symbol has nothing behind it. Five sweeps ran, 2,976 runs in all:

=============================  ==================  ===============
NPRB                           START_PRB           SERVED
=============================  ==================  ===============
1 to 273                       509                 0x5, 0x1, 0x0
41 to 44, 137 to 140,          380 to 511          0x1
270 to 273
11 to 16                       440 to 511          0x5
1 to 24                        511                 0x5, 0x1
16 values from 45 to 203       8 values from 440   0x1
                               to 493
=============================  ==================  ===============

START_PRB 509 gives the longest Gold advance. The advance is
``100 + floor(3S / 4)`` jumps of 16 steps and ``2 * (3S mod 4)`` single
steps, and with the cycles that enter and leave it it takes
``a(S) = 102 + floor(3S / 4) + 2 * (3S mod 4)`` cycles, 489 at S = 509
against 487 at S = 511. The runs with SERVED 0x0 have no solver work, and
their spacing is the head's own time,
``I = a(S) + 12 * NPRB + 21 * (G - 1)``: one cycle a beat, and the 21
cycles in which the detector holds ``edet_ready`` low after each group end
(16 issue cycles and its pipeline). After the last group those cycles
overlap the next advance. For every NPRB at S = 509 this equals the
measured spacing exactly (5,193 cycles at 273 PRBs).

With both CDM groups active (SERVED 0x5) the spacing equals the solver
cycles from 11 PRBs on, at every START_PRB of the sweeps. With one CDM
group empty (SERVED 0x1) it does so only when the pilot ring's last five
groups hold enough solver work. The results of the second sweep, read as
the advance a(S), are listed below.

==========================  ============================  ===========================
NPRB modulo 4               Spacing equals solver cycles  First advance not hidden
==========================  ============================  ===========================
0 (44, 140, 272)            every START_PRB               none
2 and 3                     a(S) at most 476              a(S) = 477 (START_PRB 493)
1 (41, 137, 273)            a(S) at most 446              a(S) = 447 (START_PRB 453)
==========================  ============================  ===========================

The threshold is the same for every NPRB of a class, and the fifth sweep,
at NPRB 45 to 51, 74, 75, 100 to 103 and 201 to 203 and START_PRB on both
sides of each threshold, agreed with it in all 128 runs. Since a(S) is not
monotonic in S, START_PRB 454 to 456 are hidden while 453 is not, so the
specification gives the START_PRB bounds below which every value is
hidden (452 and 492). The full band at START_PRB 509 is spaced by 8,640
cycles, 36 over its 8,604 solver cycles, and by 8,639 at 511.

Over all 2,976 runs the spacing T never fell below ``max(W, I)``, where W
is the symbol's solver cycles, and never exceeded it by more than 61
cycles (33 PRBs, SERVED 0x1, START_PRB 509: 1,114 cycles against W = 1,044
and I = 1,053). The excess comes from the pilot buffer port, which the
solver's reads win, so ingest loses cycles while the solver runs. The
sweeps used SERVED with no detection, so every group of a symbol has the
same active sets. Mixed active sets were not swept, and the bound is not
proved for them.

Release of the pclk copy
========================

The run ``copy`` drives ``rst_n`` low for a time L at 200 phases 0.05 ns
apart against ``pclk``, 2,600 pulses in one simulation, and records the bridge's ``core_rst`` before every
``pclk`` edge. The assertion edge is counted after the fall and the
release edge after the rise, as the last edge at which an access would
still end with ``apb_pslverr``.

==========  ========  ==============
L, ns       Asserted  Released
==========  ========  ==============
6.6 to 9.9  2         4 or 5
10.1 to 20  2         3 or 4
20.1, 25    2         2 or 3
30 to 80    2         2
==========  ========  ==============

A pulse shorter than one ``pclk`` period is released up to five edges
after it rises, as the fence's round trip gives: the fence reaches the
copy two edges after the last ``pclk`` edge before it is set, the copy
reaches ``clk`` one edge later, the cleared fence falls there within four
``clk`` edges, and it leaves ``pclk`` two edges after that. The simulation
has no late synchroniser. The figures with every synchroniser of the round
trip one edge late (up to 7 after a short pulse, up to 6 after a longer
one) are derived from the same chain and were not simulated.

The case of a pulse that starts while the core still sees the copy of an
earlier one, in which no fence is set and a refused write can have taken
effect, was read from the RTL of the sequencer and the bridge and not
simulated here.

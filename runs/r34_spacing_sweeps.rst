==================================================================
r34: spacing of back-to-back symbols with groups that have no port
==================================================================

The bound of specification section 3.3 for back-to-back symbols,
``max(W, I) + 61`` cycles, was stated for every case outside the table of
hidden stalls. It does not hold for symbols in which some precoding groups
have no served or detected port. This run measures such symbols, checks
the bounds that section 3.3 now gives, and records the derivation of the
new bound. No RTL, constraint, flow or testbench change came of it.

Bench
=====

The run ``spacing_mix`` was added to the testbench copy of r32, on the
patched RTL of 1.2, which is the RTL of 1.4. Its patch is
``runs/r34_sweeps.patch``, which applies after ``runs/r32_sweeps.patch``
to the patched testbench that ``make source-1.2`` writes. The run sends
five symbols of one setting back to back, with the source always valid and
both sinks always ready. CINIT0 and CINIT1 are 0, THRESH is 4096 and
``pil_noise`` is 64 unless set. Each port is planted with a flat channel
of amplitude 700 in the groups that a string of one character a group
marks, with no noise, and groups with no port carry zero beats. Odd
symbols can take other strings. The run prints, for each symbol, the cycle
of its last closing beat, the spacing from the symbol before, the solver
cycles W that the testbench's reference model gives from its detection,
and the active sets of each group.

``runs/r34_spacing.py`` writes the job lists from fixed seeds
(``jobs a``, ``jobs b``, ``jobs c``, ``jobs issue``) and checks the logs
(``check``). The check reads the spacings of symbols 1 to 3, fails a run
that did not print five lines or did not end with the bench's own checks
passing, and fails any spacing outside the bounds. It was seen to fail on
a log with its spacings raised above the bound, on a truncated log and on a
missing one. The simulator ran each job alone with the seed of the locked
runs, ten or twelve at a time. Every one of the 4,405 runs ended with the
testbench's own checks passing.

Sweeps
======

==========  =====  ===================================================
Job list    Runs   Symbols
==========  =====  ===================================================
issue       5      the five cases of the documents fault (below)
a           3,000  random NPRB and START_PRB; SERVED 0 with one port,
                   two ports of one CDM group or one port of each CDM
                   group present in prefixes, suffixes, blocks, random
                   subsets, periodic patterns, runs of groups, the
                   first or the last group; SERVED 1 to 15 with
                   interferers in such groups; SERVED 0 with no port
b           900    one group with a port at the first, last or a random
                   place; a solver-bound part of the symbol followed
                   by an ingest-bound part, or the reverse; sparse
                   periodic patterns of one port
c           500    even and odd symbols with different strings at the
                   same setting (55 with equal strings)
==========  =====  ===================================================

The five cases of the fault were measured as stated there:

==========================================  =======  ======  =====  ======  =====
Case                                        T        W       I      E       J
==========================================  =======  ======  =====  ======  =====
NPRB 273, START_PRB 0, port 2 in groups     8,252    8,064   4,806  309     171
0 to 63
as above, START_PRB 511                     8,637    8,064   5,191  309     556
NPRB 108, START_PRB 476, port 2 in groups   3,125    2,268   2,301  621     528
0 to 17
NPRB 44, START_PRB 452, port 2 in groups    1,319    756     1,179  345     510
0 to 5
NPRB 273, START_PRB 454, ports 1 and 2 in   12,268   10,080  5,150  1,965   515
groups 0 to 39
==========================================  =======  ======  =====  ======  =====

Here T is the spacing, W the solver cycles, I the head's own time,
``a(S) + 12 * NPRB + 21 * (G - 1)``, E the ingest time of the groups with
nothing to solve, 12 cycles a PRB and 21 a group, and
``J = a(S) + 12 * P0 + 21`` with P0 the PRBs of the first group.

Results
=======

Job lists issue, a and b (3,905 runs, 11,715 spacings, every symbol of a
run with the same active sets):

- T was never below ``max(W, I)``.
- In the 2,205 spacings in which every group had a served or detected
  port, T never exceeded ``max(W, I) + 61``; the largest excess was 60
  cycles (NPRB 31, START_PRB 509, SERVED 0x3). These include 1,770
  spacings with SERVED not 0, with or without interferers in some groups.
- In the 9,510 spacings with some group that had nothing to solve, T
  exceeded ``max(W, I)`` by up to 2,663 cycles (NPRB 273, START_PRB 509,
  40 such groups), and never exceeded ``W + min(I, E + J)``. The margin
  was 0 in the 1,890 spacings with W = 0, in all of which T equalled I,
  and at least 36 cycles otherwise (one group of one PRB with a port).
  The margin to ``W + E + J`` alone was at least 54 cycles.
- Full-band spacings with some group that had nothing to solve were at
  most 16,889 cycles, and all full-band spacings at most 17,208.

Job list c (500 runs, 1,000 pairs of consecutive spacings, active sets
changing from one symbol to the next): single spacings fell up to 788
cycles below ``max(W, I)`` and rose up to 545 cycles above the upper
bound of their own symbol, because a wait or an overlap moves to the
neighbouring symbol. The sum of two consecutive spacings never exceeded
the sum of the two upper bounds, and fell below the sum of the lower
bounds in two pairs, by at most 14 cycles. Section 3.3 therefore gives
its bounds for symbols with the same active sets, and states this case.

Derivation of the bound
=======================

The bound ``W + min(I, E + J)`` was derived from the RTL of ingest, the
detector and the solver, and was not proved formally. The argument is:

- The solver issues one tap a cycle, so it spends W cycles issuing. It
  waits only when it has no group to take: the next descriptor has not
  left the detector, or the group's last pilot word is not written. A
  group with nothing to solve is taken as soon as the steps before it
  have issued, and frees its pilot slot at once.
- While the solver waits and has no step in flight, every group it has
  taken has freed its pilot slot, so ingest has a free slot, and no pilot
  read competes with ingest's writes. Ingest is then not held, and the
  waits are covered by the head's own time I.
- Ingest passes a group with a port in fewer cycles than the solver takes
  for it: at most 69 cycles against at least 126 with four PRBs, 57
  against 96 with three, 45 against 72 with two and 33 against 36 with
  one. Once the solver has work in the ring it therefore runs dry only
  after ingest has passed groups with nothing to solve, or at the symbol
  start, where it waits for the advance, the first group's beats and that
  group's detection. The waits are then covered by E + J.
- The cycles in which the solver has taken a group but not yet issued,
  and the cycles that its pilot reads take from ingest, are not counted
  in either term. In the runs above they were covered by the margin of
  each group with a port and by the detector cycles of the last group,
  which overlap the next advance.

A full-band symbol gives at most ``W + E <= 17,208``, since a group adds
at most 69 cycles to E (33 for the one-PRB group) when it has nothing to
solve, less than the 252 (72) that it adds to W with both CDM groups
active, and J is at most 489 + 48 + 21 = 558, so the bound gives at
most 17,766 cycles (14.5 us).

The sentence that the solver waits at each symbol start outside the table
was also wrong for mixed active sets: some such symbols are spaced by
exactly W. Five more runs of ``spacing_mix`` at SERVED 0x1, NPRB 40 and
START_PRB 352, with port 2 present in groups 0 and 1, in groups 8 and 9,
in groups 0 to 4, in groups 5 to 9 and in every other group, were each
spaced by exactly their W (1,512 or 1,890 cycles). Section 3.3 now says
that the solver may wait.

Mutant draw of 1.1
==================

The ``tool:`` row of the 1.1 mutant draw was tried again with
``signoff run --only mutants`` on sign-off command 1.6d, on an idle
machine with its own output folder. It ended OPEN at 25 of 30 in 140 s,
with the same five survivors (2, 12, 14, 20 and 21) as in r19, r28, r31
and r33, so the row stays.

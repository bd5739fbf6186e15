=====================================================
r35: single spacings of back-to-back symbols
=====================================================

Specification section 3.3 gave its bounds for back-to-back symbols with
the same settings and active sets, ``max(W, I)`` below and
``max(W, I) + 61`` above when every precoding group has a port, as if they
held for each spacing. They hold for the mean spacing of a train, but a
single spacing can lie a cycle outside them, and the last spacing of a
train can lie well below the lower one. This run measures single spacings
in trains of eight symbols, checks what section 3.3 now says, and records
the cause. No RTL, constraint, flow or testbench change came of it.

Bench
=====

The run ``spacing_mix`` of r34 (``runs/r34_sweeps.patch`` after
``runs/r32_sweeps.patch``, on the patched RTL of 1.2, which is the RTL of
1.4) was run with ``+count=8``, so each train has eight symbols and seven
spacings: six of a symbol that another follows and the last one. THRESH
and ``pil_noise`` were set for each job (4096 and 64, or 0xFFFF for the
cases with random pilots in the fault, where the bench sends zero beats in
groups with no port and nothing is detected). The simulator ran each job
alone with the seed of the locked runs, thirteen at a time, in 16 minutes.
Every one of the 5,715 runs ended with the testbench's own checks passing.

``runs/r35_spacing.py`` writes the job lists (``jobs a``, ``b``,
``short``, ``table``, ``issue``; lists a and b are those of r34 with the
same seeds) and checks the logs (``check``). The check fails a run that
did not print eight lines of one setting and active sets or did not end
with the bench's checks passing, and fails any of the statements of
section 3.3 listed under Results. It was seen to fail on a log with a
spacing raised to 400, on one with two spacings lowered by a cycle, on a
truncated log and on a missing one.

==========  =====  ====================================================
Job list    Runs   Symbols
==========  =====  ====================================================
issue       7      the seven cases of the documents fault
table       308    the cases of the table of section 3.3, both CDM
                   groups active (150) or one port in every group
                   (150), and full-band symbols with SERVED 0xC or
                   0xF at four START_PRB values
short       1,500  1 to 12 PRBs at random START_PRB, SERVED 0 or
                   random, ports present in random groups
a           3,000  the jobs of r34 list a
b           900    the jobs of r34 list b
==========  =====  ====================================================

The cases of the fault were measured as stated there, for example
NPRB 4, START_PRB 194, SERVED 0x1 with ports 0 and 3 present: 299, 300,
298, 299, 300, 298 and 299 cycles (W 252, I 299); and NPRB 33,
START_PRB 509, SERVED 0xC with nothing detected: 1,114, 1,115, 1,113,
1,114, 1,115, 1,113 and 1,114 cycles (W 1,044, I 1,053).

Results
=======

Spacings of a symbol that another follows (34,290 in 5,715 trains):

- No spacing was below ``max(W, I) - 1``; 16 were at ``max(W, I) - 1``.
- Where every group had a port (14,862 spacings), no spacing exceeded
  ``max(W, I) + 62``; the largest was at ``+ 62`` (NPRB 33, START_PRB 509,
  SERVED 0xC, a case of the fault).
- No spacing exceeded ``W + min(I, E + J)``. With W = 0 (3,780 spacings)
  T equalled I; otherwise the margin was at least 36 cycles.
- The 4,926 spacings in cases of the table all equalled W.
- Full-band spacings with both CDM groups active (792) all equalled
  17,208; with one CDM group empty throughout (402) they were at most
  8,640.
- In 409 trains the spacings moved. No single spacing lay more than two
  cycles from the mean of its train (the six spacings followed by a
  symbol). In every train the mean lay within ``max(W, I)`` and
  ``W + min(I, E + J)``, and within ``max(W, I) + 61`` where every group
  had a port.
- Of the 22,860 sums of three consecutive spacings, none lay outside three
  times those bounds of the mean. In 5,702 trains the sums were all
  equal. In 12 trains the first spacing, from an idle block, was a cycle
  longer than the five after it, which were equal, and in one (NPRB 266, START_PRB 509,
  SERVED 0, 22 groups with nothing to solve) the spacings alternated
  between 7,973 and 7,972 cycles; their sums differed by one cycle.

The last spacing of a train (5,715):

- It was never above ``W + min(I, E + J)``, nor above ``max(W, I) + 62``
  where every group had a port.
- It fell up to 38 cycles below ``max(W, I)`` (NPRB 12, START_PRB 238,
  SERVED 0x6, port 0 in every group and port 3 in groups 0 and 2: six
  spacings of 756, then 718). In the 821 trains of table cases it lay 0
  to 38 cycles below W.

Cause
=====

Section 5.2 of the specification gives every third cycle, counted from
reset, to the estimate buffer writes, and a read waits in that cycle while
a result is queued. A monitor added to the bench (``runs/r35_probe.patch``,
after the patch of r34) counts, between consecutive closing beats, the
cycles in which a stream reader wants a read in such a write slot. It was
run on four trains:

==============================================  ===========================  ===========================
Train                                           Reads waiting in a slot      Spacings
==============================================  ===========================  ===========================
NPRB 4, START_PRB 194, SERVED 0x1, ports 0, 3   0 0 1 0 0 1 0 0              299 300 298 299 300 298 299
NPRB 12, START_PRB 0, SERVED 0, ports 0, 2      57 57 57 57 57 57 57 38      756 756 756 756 756 756 737
NPRB 12, START_PRB 238, SERVED 0x6, port 0,     105 105 105 105 105 105      756 756 756 756 756 756 718
port 3 in groups 0 and 2                        105 67
NPRB 9, START_PRB 445, SERVED 0xB, port 2 in    19 27 28 19 27 28 19 27      613 609 611 613 609 611 613
group 2
==============================================  ===========================  ===========================

The first count of each train is before its first closing beat. In the
first train, the spacing that holds a waiting read is a cycle longer and
the next a cycle shorter. With a mean of 299, not a multiple of three,
each symbol meets the write slots at another phase, and the pattern
repeats every three symbols. In the second and third trains the last
symbol has 19 and 38 fewer waiting reads, since no results of a next
symbol are queued while its last group is read, and its spacing is
shorter by exactly as much. In the fourth the counts and the spacings
repeat every three symbols, the spacings by up to two cycles from their
mean of 611.

Section 3.3 now gives ``max(W, I) - 1`` and ``max(W, I) + 62`` for single
spacings, says that they move about the mean and why, states that three
consecutive spacings lie within three times the bounds of the mean, keeps
``W + min(I, E + J)`` with the figures above, and gives the last symbol of
a train its own sentence. The figures of the paragraph on changing active
sets were restated against the new bounds from the logs of r34 list c
(544 cycles above the upper bound and 787 below the lower one).

Mutant draw of 1.1
==================

The ``tool:`` row of the 1.1 mutant draw was tried again with
``signoff run --only mutants`` on sign-off command 1.6d, with eight jobs
and its own output folder, after the sweeps had ended. It ended OPEN at
25 of 30 in 134 s, with the same five survivors (2, 12, 14, 20 and 21) as
in r19, r28, r31, r33 and r34, so the row stays.

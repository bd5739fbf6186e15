===========================================================
r33: mutant draws tried again, sign-off of 1.0, utilisation
===========================================================

The ``tool:`` rows of the mutant draws of 1.0 and 1.1 were tried again on
sign-off command 1.6d, the 1.0 layout was built and signed off under the
release bars, and the floorplan checks of every release were run for the
starting utilisation. The runs started on a checkout of commit 12b2eaf
and ended on commit 28238a6, which changed documents only.

Mutant draws
============

``signoff run --only mutants`` ran five times, each with its own output
folder. The results are listed below.

=======  ==================================  =========================  ======
Release  Conditions                          Verdict                    Time
=======  ==================================  =========================  ======
1.0      idle machine                        PASS, 26 of 30             123 s
1.0      load of about 18 on 15 cores        PASS, 26 of 30             175 s
1.1      load of about 20                    OPEN, 25 of 30             161 s
1.1      idle machine                        OPEN, 25 of 30             142 s
1.1      fresh clone, build not a link       OPEN, 25 of 30             141 s
=======  ==================================  =========================  ======

On 1.0 the command now sets survivor 2 (the reset value of ingest's
``group_base``) aside by rule and draws another mutant, which is caught,
so 26 of 30 are caught and 20 of 20 in control logic. Its note::

    note: all: set aside by rule, without proof, and redrawn: 2. Each
    changes only a RAM's idle pins, unused reads or order of words, or
    scan mode
    note: nothing fails under the pending row itria_ce:mutants:all in
    signoff 1.6d: remove the row if its fault is mended

In r28 and r31 the same command stopped the analysis of survivor 2 at its
CPU limit on this machine, and in an earlier run on a faster machine it
finished. The row of 1.0 was removed from ``tb/pending``, since nothing
fails under it. On 1.1 the same mutant 2 still stops at the limit, with
the same five survivors as in r19, r28 and r31, so its row stays.

Sign-off of 1.0
===============

``make finish views THREADS=8`` built 1.0 from an empty build folder in
about 10 minutes. Its final DEF, netlist and SPEF match the hashes of
``tests/rebuilt/releases.sha256``, and its LEF and Liberty views equal
those in ``views/``, so the layout is that of release 1.0 (commit 8211be1),
whose RTL, testbench, constraints and sign-off configuration are
unchanged since. ``make signoff-run THREADS=8 SIGNOFF_FLAGS=--release``
then ended in 23 minutes::

    PASS  mutants      2 of 2 items passed, 782 s
    PASS  rtl          7 of 7 items passed, 844 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 406 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS itria_ce: 31 passed; not applicable: frozen, antenna,
          levels

Every check passed under the release bars, and the 16 recorded figures
equal those of r17. The main figures are listed below; the power and the
figures through the memories rest on the typical-only SRAM models and are
estimates.

=========================  ===========================================
Figure                     Value
=========================  ===========================================
Setup, SS, 813.8 ps        +23.6 ps
Hold, FF                   +8.7 ps
Shift setup, SS            +272.3 ps
IR drop                    0.88% (6.17 mV)
Mutants                    26 of 30 all, 20 of 20 control
Coverage                   99.8% of lines, 99.0% of branches
Power, TT, workload        72.15 mW as reported
Cells                      41,477 synthesised, 49,734 placed
=========================  ===========================================

The own checks of 1.0 then ran on the same build, each with
``THREADS=8``: the feed points, the clock tree (insertion 238.8 ps, skew
29.8 ps), the scan shift of the final netlist through all twelve chains,
the floorplan, the four-state reset, abutment (265 of 265), pair timing
and the equivalence of the placed netlist with the RTL.

The same sequence was then repeated on a fresh clone of commit a95b141
with an empty build folder and six threads, in 38
minutes (2,288 s) alongside a CI run. It rebuilt the same layout, equal to
the release hashes and the committed views, and ended ``SIGNOFF PASS
itria_ce: 30 passed; not applicable: lock, frozen, antenna, levels``, the
mutant draw again at 26 of 30. The lock check had nothing to compare
there, since the clone's parent folder holds no lock, and it passed in the
first run. The eight own checks passed again.

Starting utilisation
====================

The floorplan check reports the cells and macros at the floorplan stage
over the core, counting each scan flop at its plain twin's area and
leaving out the buffers that the flow adds. The figures of every release
are listed below, with the synthesis figure, the synthesised cells and
macros over the core, where the documents give it.

=======  =================  =====================  ==================
Release  Floorplan stage    From synthesis         Target of the check
=======  =================  =====================  ==================
1.0      53.0%              52.0% (r09)            52% within 3%
1.2      52.9%              51.8%                  52% within 3%
1.3      54.0%              not derived            52% within 3%
1.4      64.1%              62.9%                  62.9% within 3%
=======  =================  =====================  ==================

Release 1.1 has the netlist and outline of 1.0. Release 1.4 misses the
52% of the requirements, and the row ``starting-utilisation-1.4`` in
``tb/pending`` gives the figure and its cause. No script fails on it,
since the 1.4 floorplan check holds the derived figure.

Not run
=======

The 1.1 layout was not rebuilt and its sign-off was not run, since its
mutant draw alone stays open. Neither was a full ``make signoff``.

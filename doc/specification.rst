=========================
ITRIA-CE specification
=========================

1. Design
=========

ITRIA-CE detects the DMRS ports in use and estimates the channel of each
active port for one NR downlink component carrier of up to 273 PRBs at
30 kHz subcarrier spacing. The DMRS is configuration type 1, single symbol,
with both CDM groups. The block receives the pilot subcarriers of four
receive antennas on one stream, finds co-scheduled users by the energy of
each unassigned port, and sends least-squares estimates of the served ports
and of the interferers on two output streams.

ITRIA-CE is one flat ASAP7 hard macro clocked at 1228.8 MHz (813.8 ps). The
modem places four instances in a column, one per component carrier, and a
265-bit LLR bus from the demapper to the LDPC decoder passes through each
instance from north to south in exactly two register stages.

The ports and registers are given in the ITRIA-CE interface description.
This document gives the processing, bit exactly, and the implementation.

The RTL is frozen at commit eeb1e3e, with ten lanes and the outline of the
floorplan and clocking description, section 1.3. A later change to the RTL
needs a reason from a report, a review or a failing test.

Release 1.0 is built from that RTL. Release 1.1 adds the pilot peak flag of
section 3.4 as a metal-only change on the spare cells of the 1.0 layout,
and its RTL change is kept as a patch on the frozen RTL (section 6.1).
Release 1.2 lowers the power of 1.1 with clock gates and a new layout
(sections 6.2 and 7). Release 1.3 is the same design as a faster grade,
clocked at 1351.68 MHz (739.8 ps), for modems whose core clock runs at
eleven times the 122.88 MHz sample rate (section 6.3). Its RTL patch is
frozen at commit 1ad592c, and a later change to it needs a reason from a
report, a review or a failing test. Release 1.4 is the 1.2 design, RTL
unchanged, in an outline a sixth smaller for modems whose column of four
instances must give up height (section 6.4).

2. Processing
=============

2.1 Symbol and precoding groups
-------------------------------

A DMRS symbol is a run of ``12 * NPRB`` pilot beats, one per subcarrier in
ascending order, local subcarrier ``k`` from 0. The first beat has
``pil_first`` set. The band starts at common resource block ``START_PRB``.

Even subcarriers belong to CDM group 0 and odd subcarriers to CDM group 1.
Ports 0 and 1 (antenna ports 1000 and 1001) use CDM group 0, and ports 2 and
3 use CDM group 1. Within CDM group ``g`` the local pilot index is
``i = (k - g) / 2``, so subcarriers ``2i`` and ``2i + 1`` share pilot index
``i``.

Precoding group ``p`` holds local PRBs ``4p`` to ``min(4p + 3, NPRB - 1)``.
There are ``ceil(NPRB / 4)`` groups, numbered 0 to at most 68. Group ``p``
holds ``n = 6 * PRBs`` pilots of each CDM group (6, 12, 18 or 24), at
in-group pilot index ``t = i - 24p`` from 0 to ``n - 1``.

2.2 Descrambling
----------------

Each CDM group has its own scrambling initialisation, ``CINIT0`` for group 0
and ``CINIT1`` for group 1. The Gold sequence of TS 38.211 clause 5.2.1 is

::

    x1(0) = 1, x1(1..30) = 0
    x2(0..30) = bits 0 to 30 of c_init
    x1(n + 31) = x1(n + 3) xor x1(n)
    x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)
    c(n) = x1(n + 1600) xor x2(n + 1600)

The sequence counts from subcarrier 0 of common resource block 0, so the
pilot at local index ``i`` uses ``m = 6 * START_PRB + i`` and the bits
``c0 = c(2m)`` and ``c1 = c(2m + 1)`` of its CDM group's sequence. With
``a = 1 - 2 c0``, ``b = 1 - 2 c1`` and the received sample ``y = yI + j yQ``
(12-bit two's complement each), the descrambled pilot is

::

    zI = a * yI + b * yQ
    zQ = a * yQ - b * yI

which is ``sqrt(2) * y * conj(r(m))``. ``zI`` and ``zQ`` are 14-bit two's
complement numbers from -4096 to 4096 (4096 needs the fourteenth bit, for
``y = -2048 - 2048j``), and every later step is exact integer arithmetic on
them.

2.3 Orthogonal cover
--------------------

The frequency cover of TS 38.211 table 7.4.1.1.2-1 is ``w(k') = +1`` for the
first port of a CDM group (q = 0) and ``w(k') = (-1)^k'`` for the second
(q = 1), with ``k' = i mod 2``. Since ``START_PRB`` moves the pilot index by
a multiple of six, ``k'`` equals ``t mod 2`` inside every precoding group.

2.4 Energy detection
--------------------

For each precoding group, each CDM group ``g`` and each antenna ``a``, the
detector forms the sums over the group's pilots

::

    E(a, g) = sum of z over even t
    O(a, g) = sum of z over odd t
    d(a, g, 0) = E + O
    d(a, g, 1) = E - O
    P(g, q) = sum over a of ( Re d(a, g, q)^2 + Im d(a, g, q)^2 )

and compares ``P`` with the threshold for the group's pilot count

::

    T(n) = THRESH * noise * n

where ``noise`` is the value of ``pil_noise`` on the symbol's ``pil_first``
beat and ``n`` is 6, 12, 18 or 24. An unassigned port (its bit clear in
``SERVED``) is detected when ``P > T(n)``; a tie is not a detection. ``d``
fits 18 bits, each square 34 bits and ``P`` 37 bits; ``T`` is at most 37
bits.

``noise`` is the mean noise power of one received sample divided by 16, in
squared LSB. With that scale, ``P`` has a mean of ``128 * n * noise`` when
the port is absent, so ``THRESH = 512`` places the threshold at four times
the mean noise energy.

The active set of CDM group ``g`` is the set of its ports that are served or
detected. It is coded as ``S = 0`` (none), 1 (first port only), 2 (second
port only) or 3 (both).

2.5 Least-squares solve
-----------------------

For every CDM group whose active set is not empty, every pilot tone ``t``
and every antenna, the solver computes one estimate for each active port as
a six-tap sum over a window of pilots

::

    w0  = clamp(t - 2, 0, n - 6)
    pos = t - w0                        (0 to 5)
    par = w0 mod 2
    acc(a, q) = sum over j = 0..5 of C(S, pos, par, j, q) * z(a, w0 + j)

computed separately for the real and imaginary parts. ``C`` is a signed
10-bit coefficient from the coefficient table (section 2.7). A product fits
23 bits and ``acc`` fits 25 bits.

2.6 Rounding and saturation
---------------------------

Each part of each estimate is rounded half up and saturated to 16 bits:

::

    h = min(max((acc + 128) >>> 8, -32768), 32767)

where ``>>>`` is an arithmetic shift. A tie (low eight bits equal to 128)
rounds towards plus infinity.

2.7 Coefficient table
---------------------

The table holds 256 words. Word ``A`` holds the coefficient of port q = 0 in
bits 9:0 and that of q = 1 in bits 19:10, both signed 10-bit; bits
31:20 are ignored. The word of a tap step is

::

    A = (S - 1) * 72 + pos * 12 + par * 6 + j           (0 to 215)

Words 216 to 255 are not read by the solver.

The coefficients that software normally loads are the least-squares
projection of a channel that is linear in frequency over the window. For
active set ``S`` the window model has, for each active port ``q``, the
unknowns ``alpha(q)`` and ``beta(q)`` in

::

    z(w0 + j) / sqrt(2) = sum over active q of w(q, w0 + j) * (alpha(q) + beta(q) * (j - 2.5))

The least-squares solution maps ``z`` to ``alpha`` and ``beta``; evaluating
``alpha(q) + beta(q) * (pos - 2.5)`` gives six real weights per output. Each
weight is scaled by ``256 / sqrt(2)``, rounded to the nearest integer and
limited to -512 to 511. Any other table contents are legal, and the block
computes section 2.5 for whatever the table holds.

2.8 Estimate streams
--------------------

Each estimate beat carries one port at one pilot tone for all four antennas.
A port whose bit is set in ``SERVED`` goes to the served stream
``est_srv_*``, and a detected port to the interferer stream ``est_int_*``.
Within a symbol the beats on each stream come in this order: precoding group
ascending, then CDM group 0 before 1, then tone ``t`` ascending, then port
``q = 0`` before ``q = 1``. ``est_*_group`` gives the precoding group and
``est_*_port`` the port number ``2g + q``.

A symbol closes on each stream with exactly one beat that has ``est_*_last``
set:

- When the stream's final estimate of the symbol belongs to the last
  precoding group, that beat carries ``est_*_last``.
- Otherwise, after its final estimate, the stream sends one closing beat
  with ``est_*_last`` and ``est_*_empty`` set. The same closing beat is the
  only beat of a stream that has no estimate in the symbol.

A closing beat has data, group and port all zero. ``est_*_empty`` is never
set on a beat that carries an estimate.

2.9 Accuracy
------------

With the least-squares table of section 2.7, no noise, and a channel that is
linear in frequency over every window, each part of each estimate lies
within 48 LSB of the planted channel value. The bound covers the 10-bit
coefficient quantisation on inputs up to full scale.

3. Control
==========

3.1 Symbol start and configuration
----------------------------------

A symbol starts when a beat with ``pil_first`` set is accepted while
``CTRL.ENABLE`` is 1. The block then captures ``NPRB``, ``START_PRB``,
``CINIT0``, ``CINIT1``, ``SERVED``, ``THRESH`` and ``pil_noise`` for that
symbol, and the next ``12 * NPRB - 1`` beats belong to it whatever their
``pil_first``. Every setting travels with the symbol's precoding groups to
the end of its last estimate, so a register write never changes a symbol
that has started.

A beat accepted outside a symbol that does not start one is discarded. After
a core reset ``CTRL.ENABLE`` is 0, so the block takes and discards beats
until software has restored the configuration, set ``ENABLE``, and a
``pil_first`` beat arrives.

At symbol start the block advances both Gold generators by
``1600 + 12 * START_PRB`` steps, 16 steps a cycle and then single steps.
With the cycles to enter and leave it, the advance takes

::

    a(S) = 102 + floor(3S / 4) + 2 * (3S mod 4)

cycles at START_PRB S, from 102 at S = 0 to 489 at S = 509. ``pil_ready``
stays low for at most 500 cycles while it does. Section 3.3 gives the
cases in which the ring buffers hide this stall when symbols follow back
to back.

3.2 Busy and coefficient table access
-------------------------------------

``STATUS.BUSY`` is set at most five cycles after the beat that starts a
symbol is accepted. It stays set until the closing beat of the last started
symbol has transferred on both streams, and clears on the next ``clk`` edge.
A table write accepted in those few cycles is done, and the symbol's first
solve waits for it. An APB write or read of the coefficient table while busy
ends with ``apb_pslverr`` and has no effect. A table write accepted while
idle reaches the macro before the first solve of any later symbol.

3.3 Throughput
--------------

The solver takes the cycles listed below for one CDM group with a non-empty
active set. A CDM group with an empty active set takes no solver cycles.

=========  ======  =====  =============
PRBs       Tones   Steps  Solver cycles
=========  ======  =====  =============
1          6       6      36
2          12      12     72
3          18      16     96
4          24      21     126
=========  ======  =====  =============

A four-PRB group with both CDM groups active therefore takes 252 cycles,
and 126 when one CDM group is empty. A full-band symbol of 273 PRBs (68
groups of four PRBs and one of one) takes 68 * 252 + 72 = 17,208 solver
cycles, or 68 * 126 + 36 = 8,604 with one CDM group empty throughout. The
solver starts each pass in the cycle after the previous one ends.

Symbols with the same settings and active sets that follow back to back,
with the source and sinks ready, are spaced by T cycles between their
closing beats. The figures below are for a symbol that another such symbol
follows; the last symbol of a train is treated later in this
section. T equals the symbol's solver cycles W when the solver work
left in the pilot ring at the end of a symbol covers the next symbol's
advance, its first group of beats and that group's detection. The ring
holds five groups, so this depends on the size of the last group and on
START_PRB. The cases listed below are spaced by their solver cycles.

=====================================  ==============================  ====================
Active sets                            PRBs in the symbol              START_PRB
=====================================  ==============================  ====================
both CDM groups active in every group  11 or more                      every value
one CDM group empty throughout         40 or more, a multiple of four  every value
one CDM group empty throughout         41 or more, two or three over   a(S) at most 476,
                                       a multiple of four              every S up to 492
one CDM group empty throughout         41 or more, one over a          a(S) at most 446,
                                       multiple of four (the full      every S up to 452
                                       band)
=====================================  ==============================  ====================

In the other cases the solver may wait. The head of
ingest takes ``I = a(S) + 12 * NPRB + 21 * (G - 1)`` cycles for a symbol
of G groups, one cycle a beat and 21 cycles for the detector after each
group but the last, and T is at least ``max(W, I) - 1``. When every
precoding group of the symbol has a served or detected port, which always
holds when SERVED is not 0, T is at most ``max(W, I) + 62``.

The one cycle in these two bounds is for single spacings, which move
about the mean spacing of a train while the mean stays within the bounds
without that cycle. The estimate buffers give every third cycle, counted
from reset, to writes, and a read waits in that cycle while a result is
queued (section 5.2). When the mean spacing is not a multiple of three,
each symbol meets these write slots at another phase, so its last reads,
and with them its closing beat, shift against those of its neighbours. In
r35 a single spacing lay up to two cycles from the mean of its train and
up to one cycle outside the bounds of the mean, and any three consecutive
spacings together lay within three times those bounds. The solver cycles
of a CDM group are a multiple of three, so the cases of the table, spaced
by exactly W, do not move.

A precoding group with no served or detected port takes no solver cycles,
but ingest still takes its beats at one a cycle and its 21 detector
cycles, and the group holds a place in the ring. When such groups end a
symbol, or form a run longer than the four groups that the ring can hold
after the group in solve, the solver has nothing to do while ingest works
through them and then through the next advance and the next group with a
port. That time adds to W instead of overlapping it, and T can then exceed
``max(W, I) + 62``. For every symbol

::

    T <= W + min(I, E + J),  J = a(S) + 12 * P0 + 21

where E is the ingest time of the groups with nothing to solve, 12 cycles
a PRB and 21 a group, and P0 is the number of PRBs of the first group.
The solver waits only for groups that ingest has not yet passed to it,
and while it waits ingest is neither held by a full ring nor by a pilot
read, which gives I. Ingest passes a group with a port in fewer cycles
than the solver takes for it (at most 69 against at least 126 with four
PRBs, 33 against 36 with one), so the solver runs dry only behind groups
with nothing to solve and at the symbol start, which gives E + J.

The bound ``W + min(I, E + J)`` is derived from the RTL as above for the
mean spacing, and is not proved formally. Every single spacing of run
records r34 and r35 with the same active sets in consecutive symbols lies
within it: at T = I when W is 0, since no result is then written to the
estimate buffers, and at least 36 cycles inside it otherwise.

Full-band symbols are spaced by at most 8,640 cycles with one CDM group
empty throughout (START_PRB 509), and by exactly 17,208 cycles (14.0 us)
with both active, at every START_PRB. With any active sets, the same in
consecutive symbols, the bound gives at most 17,208 + 489 + 69 = 17,766
cycles (14.5 us). The table, the ``max(W, I) - 1`` and ``max(W, I) + 62``
bounds, the movement of single spacings and the full-band figures come
from sweeps of NPRB, START_PRB and the ports present in each group, with
trains of five and eight symbols (run records r32, r34 and r35).

The last symbol of a train, which no symbol follows, closes earlier than
these figures give, because no results of a next symbol take write slots
from the reads of its last group. Its spacing from the symbol before lies
within the upper bounds above, but can fall below the lower ones: in r35
by up to 38 cycles below ``max(W, I)``, and in the cases of the table by up
to 38 cycles below W.

When the active sets change from one symbol to the next at the same
settings, a single spacing can lie outside these bounds (in r34 up to 544
cycles above the upper one and 787 below the lower one), because a wait
or an overlap moves from one symbol to its neighbour. The sum of two
consecutive spacings stayed within the sum of the two symbols' upper
bounds in all 1,000 pairs of r34. Symbols of different settings back to
back were not measured for this section.

3.4 Pilot peak flag
-------------------

``STATUS.PEAK`` tells the modem's gain control that pilots arrive near full
scale. It is set by every pilot beat that transfers and holds at least one
value, among its eight 12-bit values (I and Q of four antennas), whose bits
11 and 10 differ. Such a value is at least 1024 or at most -1025, no more
than about 6 dB below full scale. Every transferred beat counts, whether it
belongs to a symbol or is discarded (``ENABLE`` at 0, or before
``pil_first``).

PEAK is sticky. Software clears it by writing STATUS with bit 1 at 1, and
reading STATUS has no side effect, so polling BUSY does not lose PEAK.
Because symbols overlap in the pipeline, PEAK means a peak since the last
clear or core reset, not a peak in the current symbol. The core reset
clears PEAK with the register file, and the APB reset leaves it as it is.
The cycle timing of a set and a clear is given in the interface
description, section 2.1.

4. Clocks, resets and modes
===========================

``clk`` runs at 1228.8 MHz and ``pclk`` at 100 MHz with no phase relation.
In scan shift both run at 100 MHz.

4.1 Core reset
--------------

``rst_n`` is synchronised into ``clk`` by a plain two-stage synchroniser, so
both its assertion and its release are synchronous. The stream handshake
flip-flops (``pil_ready``, ``est_srv_valid``, ``est_int_valid``) are cleared
on the first ``clk`` edge at which the synchronised reset is seen, and the
logic behind them is reset one cycle later, so every output changes only
after a ``clk`` edge and a beat transferred on that first edge is taken
normally. No beat is offered or accepted after it until the reset ends.

The core reset clears the datapath, all ring pointers, the register file and
the coefficient-table handshake, but not the contents of the memories.
``rst_n`` must stay low for at least 8 ``clk`` cycles with ``clk`` running,
and every clock gate is held open while the core is in reset.

``rst_n`` also reaches ``pclk``, where the bridge takes its own synchronised
copy. A core reset that starts while the core sees no copy asserted also
sets a fence flag in ``clk``. The fence is synchronised into ``pclk``,
asserts the copy there, and is held until the core has seen the copy
asserted, so that a pulse shorter than one ``pclk`` period still reaches
``pclk``. After such a reset the core ignores the APB handshake until the
fence has cleared and the release of the copy has been synchronised back
into ``clk``.

The edges of the ``pclk`` copy are listed below, counted in ``pclk`` edges
after the edge of ``rst_n``. The first column holds in a zero-delay
simulation, and the second where every synchroniser on the way (the
bridge's ``rst_n``, the fence into ``pclk``, the copy back into ``clk``,
the cleared fence into ``pclk``) resolves one edge late.

==========================================  ==========  ==================
Edge of the pclk copy                       Zero delay  Synchronisers late
==========================================  ==========  ==================
asserted, after rst_n falls                 at most 2   at most 3
released, after a pulse of at least one     2 to 4      up to 6
pclk period
released, after a shorter pulse             up to 5     up to 7
==========================================  ==========  ==================

While the copy is asserted, every APB access ends with ``apb_pslverr`` and
has no effect. An access that ends before the copy is asserted ends
normally, and a table or register write passed to the core before the
``pclk`` copy is asserted may or may not have taken effect.

A pulse that starts while the core still sees the copy of an earlier one,
which it does until up to three ``clk`` edges after the ``pclk`` edge that
follows the release, may set no fence of its own. It then reaches ``pclk``
through the bridge's synchronised ``rst_n`` alone, so it may reach ``pclk``
late, or not at all when it falls and rises between two ``pclk`` edges. A
write whose P (interface description, section 1.4) comes on the first
``pclk`` edge after such a pulse rises, or the second where the synchroniser
resolves late, can then be taken by the core once it has left reset and
still end with ``apb_pslverr``.

4.2 APB reset
-------------

``presetn`` is synchronised into ``pclk`` and clears only the APB bridge. It
must stay low for at least 2 ``pclk`` cycles with ``pclk`` running. An
access whose P (interface description, section 1.4) comes on or before the
second ``pclk`` edge after ``presetn`` falls, or the third where the
synchroniser resolves late, has been passed to the core. It completes there,
and its acknowledge is discarded. The bridge starts no new transfer until
the core has withdrawn that acknowledge, and waits 3 ``pclk`` cycles after
its own reset so that an acknowledge still in flight is seen first. A master
that is not reset with the bridge sees its access restarted, so a write in
it may be done twice.

4.3 LLR stages
--------------

The LLR stages have no reset and ignore both resets, so resetting one
instance never breaks the LLR chain of the column. Their valid flags are
flushed by two cycles of ``llr_in_valid`` low.

4.4 Scan
--------

In scan shift ``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` forces both
synchronised resets inactive, opens every clock gate through its test
enable, and holds the chip enable and write enable of every memory low, so
shifting writes no memory. Each scan chain holds flip-flops of one clock only.

5. Implementation
=================

5.1 Units
---------

The units, one module each, are listed below.

================  ===============  =================================================
Unit              Module           Function
================  ===============  =================================================
Sequencer         itria_seq        APB3 bridge, handshake into ``clk``, register file,
                                   coefficient-table access, busy
Ingest            itria_ingest     skid buffer, symbol framing, two Gold generators,
                                   descrambling, pilot buffer writes, peak detection
Energy detector   itria_edet       E and O sums, power, threshold, active sets
Solver            itria_solver     window rings, coefficient broadcast, ten MAC lanes
                                   in five slots
Output stage      itria_ostage     rounding, estimate buffer writes, stream readers
LLR pipeline      itria_llr        two register stages, clock-gated by valid
================  ===============  =================================================

5.2 Memories
------------

The nine macros sit behind wrappers that hold chip enable and write enable
low while ``scan_mode`` is 1. Every read is registered at the macro's pins.

=================  ===============  ========  ==========================================
Instance           Macro            Words     Content
=================  ===============  ========  ==========================================
u_pilot_ram[0..3]  fakeram7_128x64  128 x 64  one antenna, ring of five groups, 24 words each
u_est_ram[0..3]    fakeram_256x64   256 x 64  one antenna, ring of five groups, 48 words each
u_coef_ram         fakeram7_256x32  256 x 32  coefficient table
=================  ===============  ========  ==========================================

A pilot buffer word holds pilot index ``i`` of both CDM groups of one
antenna: ``zI`` and ``zQ`` of CDM group 0 in bits 13:0 and 29:16, and of CDM
group 1 in bits 45:32 and 61:48, each sign-extended to 16 bits. The word
address is ``24 * slot + t``.

An estimate buffer word holds one tone of one CDM group of one antenna:
``hI`` and ``hQ`` of port q = 0 in bits 15:0 and 31:16, and of q = 1 in bits
47:32 and 63:48. The word address is ``48 * slot + 24 * g + t``.

Each macro has a single port, and requests that meet are settled as follows.

- Pilot buffers: a solver read wins. Ingest writes a word once both pilots
  of an index have arrived, and drops ``pil_ready`` for a cycle when the port
  is taken.
- Estimate buffers: every third cycle is a write slot, common to the four
  buffers, so each buffer has two write slots in every six cycles. The
  solver's results wait in a two-word queue in front of each buffer, and a
  buffer writes the head of its queue in each write slot. Every other cycle,
  and a write slot in which no queue holds a word, is a read slot. A read
  slot goes to the served or the interferer reader, whichever wants it, and
  to each in turn when both do. A read returns one tone of one CDM group for
  all four antennas with both ports, and the reader sends every port of that
  word that belongs to its stream from the one read. Each reader holds up to
  seven beats, enough to send one beat per cycle to a ready sink.
- Coefficient table: the sequencer owns the port while the block is idle,
  and the solver while it is busy.

5.3 Group descriptors
---------------------

Ingest and the detector read the captured settings of the symbol in
progress. For each precoding group they queue a descriptor with the group
index, its PRB count, both active sets, the served-port mask and a last-group
flag. The descriptor travels with the group's ring slots through the solver
and the estimate ring to the stream readers, which use nothing else.

5.4 Solver schedule
-------------------

The ten lanes form five slots of two. A slot takes one (antenna, tone) pair
of the CDM group being solved, and its two lanes compute ports q = 0 and
q = 1 from the same pilot, each with one half of the coefficient word. A
step takes six cycles, one for each tap, and the five slots of a step share
the coefficient word of each tap, so the table is read once per cycle.

Every (antenna, tone) pair of one CDM group with the same window position
and parity uses the same coefficient words, so the pairs are taken in
classes. A pass over a CDM group of ``n`` tones visits the classes below in
this order. Within a class the pairs are taken in order of tone, then
antenna 0 to 3, five to a step, and the last step of a class may leave slots
idle.

=====  ========================  =====  ===
Order  Tones                     pos    par
=====  ========================  =====  ===
1      0                         0      0
2      1                         1      0
3      2, 4, ... up to n - 4     2      0
4      n - 3                     3      0
5      n - 2                     4      0
6      n - 1                     5      0
7      3, 5, ... up to n - 5     2      1
=====  ========================  =====  ===

For ``n = 6`` the third class holds tone 2 alone and the last class is
empty. Groups follow in order, and within a group CDM group 0 is solved
before CDM group 1.

Each antenna has an eight-entry window ring, and pilot index ``i`` of the
pass is held in entry ``i mod 8``. One pilot buffer address is read from
all four buffers at once, so the four rings always hold the same indices.
The solver loads pilots in the order the schedule first needs them, keeps a
pilot that is already in its entry, and loads an entry only after the last
tap that uses its old pilot has been issued. A step spans at most two tones
of its class, ``t`` and ``t + 2``, which use the pilots from
``w0(t)`` to ``w0(t) + 7``. The change from the last right-edge class to the
odd interior class reloads up to eight entries during the last step of the
right edge, and the first class of a pass reloads six during the last step
of the pass before. No tap is issued before its pilots are in the ring.

The solve of a group starts only when its detection has ended, so that its
active sets are known, and ingest has written its last pilot word, because
the classes read the last tones of a group first.

Each slot has a broadcast register with its copy of the coefficient word
and an operand register that selects its antenna's pilot from the rings.
The lane pipeline is: address register, memory read, read register,
broadcast and operand registers, two multiply stages, accumulate, then
rounding and saturation before the estimate write. The results of a step
are up to five estimate words, at most two of them for one antenna, so the
two-word queue in front of each estimate buffer is emptied by its two
write slots before the next step ends. A group passes to the stream readers
only after all its words are written, so the order of section 2.8 holds
although the solver writes tones out of order.

5.5 Clock gating
----------------

Every clock gate is an integrated clock gate cell behind the wrapper
``itria_clkgate``, with its test enable on ``scan_mode`` and its enable
forced on while the core is in reset. The LLR data stages are gated by the
valid flag in front of them.

5.6 Pilot peak flag
-------------------

Peak detection sits on ingest's input register, which loads the pilot pins
in every cycle that ``pil_ready`` is 1. In the cycle after a transfer, an
XOR of bits 11 and 10 of each of the eight values and an OR of the results
give a peak bit, which goes to the sequencer. Only a beat loaded in the
previous cycle is counted, so a beat that waits in the input register sets
PEAK once. The sequencer keeps PEAK in its register file as one flip-flop
in ``clk``, set by the peak bit and cleared by a STATUS write with bit 1 at
1. A set in the cycle of a clear wins. The input register and the
sequencer both lie in the channel west of the pilot buffers (floorplan and
clocking description, section 2), so the peak bit has a short path.

6. Releases
===========

6.1 Release 1.1
---------------

Release 1.1 adds ``STATUS.PEAK`` (section 3.4) to release 1.0 and changes
nothing else. Bit 1 of STATUS, which read 0, now reads PEAK, and a STATUS
write, which ended with ``apb_pslverr`` and no effect, now ends without
error.

The change is made in metal only, on the spare cells of the 1.0 layout
(floorplan and clocking description, section 9). The RTL and the build of
1.0 stay as they are. Release 1.1 has its own netlist edits, flow variant,
output folder and sign-off configuration, starts from the final layout of
1.0, and applies its RTL change as a patch to a copy of the RTL.

The flag sits at the input because the saturation of the output stage
cannot be reached with the least-squares table of section 2.7. The six weights of a tone sum
to about 290 in magnitude, so a full-scale pilot (``|z|`` up to 4096) gives
at most about 4,600 at the output, far from 32,767, and a flag on that
saturation would never be set. A pilot near full scale is what gain control
can act on, and ingest's input register sees it before any scaling.

6.2 Release 1.2
---------------

Release 1.2 is a new layout of the 1.1 design that draws less power at the
same function, clocks, ports, pins and outline. Nothing changes at the
ports or in the registers: every register holds in every cycle the value
that it holds in 1.1, and every port shows the same value in every cycle.
What changes is the clocking of the memories and of register banks that
have a load enable (section 7), and the hold repair of the layout.

Release 1.2 applies its RTL change as a second patch to the patched copy of
1.1, and runs the whole flow from synthesis in its own build folder and flow
variant, so 1.0 and 1.1 still rebuild unchanged. The constraint files are
those of 1.1.

6.3 Release 1.3
---------------

Release 1.3 is the 1.2 design clocked at 1351.68 MHz. Its function,
registers, streams, pins and outline are those of 1.2, so a modem places
the grade it needs in the same column without a floorplan change. Release
1.2 remains the 1228.8 MHz grade.

The clocks and the port budgets are listed below. Each budget keeps its
share of the period, and the LLR bus is still split evenly with the
abutted neighbour. Setup is met at SS with 5% OCV and 25 ps of
uncertainty, and hold at SS and FF with 8 ps, at FF by at least 6 ps in
both modes.

========================  ==================  ==================
Clock or interface        Release 1.2         Release 1.3
========================  ==================  ==================
clk, functional mode      813.8 ps            739.8 ps
clk, scan shift           10 ns               10 ns
pclk                      10 ns               10 ns
LLR bus, in and out       407 ps              370 ps
Pilot stream              366 ps              333 ps
Estimate streams          326 ps              296 ps
APB3                      5 ns                5 ns
========================  ==================  ==================

Timed at 739.8 ps, the routed 1.2 block failed in eight classes of
one-stage paths in the lanes, the window load choice, the detector and the
descrambler, all between registers (run record r25). Synthesised for
739.8 ps, the same logic meets the period with faster adders, so no
pipeline register was added to the solver, the detector or ingest, and no
tag needs a twin. The solver starts each pass in the cycle after the
previous one ends, as in 1.2, and its cycles are those of section 3.3.

The one register added is a skid register in each estimate reader. In
1.2, ``est_*_ready`` enters the pop of the landing buffer, which moves the
read pointer, the valid bits and the output clock gate. In 1.3 the buffer
pops on registered state alone. A beat popped while the output register
is held waits in the skid register (128 data bits and the tag), and the
output register takes the skid register ahead of the buffer. The ready
input then loads only the output register, the skid register and the
three-bit beat count. The beat count keeps a skid beat's credit until the
output register takes it, so the reads leave in the cycles of 1.2, and
every beat and closing beat transfers in the cycle that it does in 1.2.

The latency of each interface is that of 1.2, as listed below.

=====================  =======================================  ==========
Interface              Latency                                  Against 1.2
=====================  =======================================  ==========
LLR bus                two register stages                      equal
Pilot stream           ``pil_ready`` and input register         equal
Estimate streams       beats and closing beats in the cycles    0 cycles
                       of 1.2
APB3                   transfers and read data of 1.2           equal
=====================  =======================================  ==========

The layout keeps the floorplan of 1.2: outline, signal and supply pins,
the M5 to M7 grid and its feed points, the LLR strips, the spare clusters
and the scan order by clock leaf. No macro moves. The registers behind the
estimate outputs and the pilot inputs are placed at their pins after
global placement, so that the 296 ps and 333 ps budgets cover the port
wires only. Every memory and register bank gate of 1.2 stays. The dont-use
list of the later steps also holds for the repair of the floorplan step,
and the hold repair uses buffers, so the layout has no xp cell.

6.4 Release 1.4
---------------

Release 1.4 is the 1228.8 MHz block of release 1.2 in a die 162.0 um high,
ten of the modem's 16.2 um M8 pitches, so that the four instances of a
column still meet the chip's straps at the same offsets. The column is
648.0 um tall against 712.8 um. The RTL is the patched RTL of 1.2 byte for
byte, with no patch of its own, and the constraint files are those of 1.0.
Function, registers, streams, cycles, clocks, port budgets, latency and
pin edges are those of 1.2. The footprint is new: outline, pin positions,
grid, feed points and views are its own, and a 1.4 instance is never
placed in a column with 1.2 instances.

The outline is derived from the 1.2 synthesis, as the 1.0 outline was
derived from its own in the floorplan and clocking description, section
1.3. The die keeps the aspect of 1.0 (1.45), which at 162.0 um allows at
most 112.0 um of width. The figures are listed below.

==============================  ========================  ========================
Figure                          Release 1.2               Release 1.4
==============================  ========================  ========================
Die                             123.12 x 178.2 um         111.96 x 162.0 um
Die area                        21,940 um2                18,137.5 um2
Core (insets 1.08 and 1.35 um)  120.96 x 175.5 um         109.8 x 159.3 um
Rows, sites of 0.054 um         650 rows of 2,240 sites   590 rows of 2,033 sites
Cells and macros, synthesis     11,006.7 um2              11,006.7 um2
Starting utilisation            52%                       62.9%
Rows beside macros and halos    15,730 um2                about 11,990 um2
Placement density               0.62                      0.78
Instance pitch in a column      178.2 um                  162.0 um
==============================  ========================  ========================

The starting utilisation is the synthesised cells and the macros over the
core area. The requirements set the outline from 52%, and release 1.4
misses that target. At 52% the 1.2 synthesis would need a core of
21,167 um2, the size of the 1.2 core, where ten M8 pitches and the aspect
of 1.0 leave 17,488 um2. The 1.4 floorplan check therefore holds its
figure to the derived 62.9% within 3%, not to the 52% of the
requirements. The
scan-swapped netlist fills 62.7% of the 1.4 rows at global placement
(49.9% in 1.2). The 1.2 placement density stood 12 points above that fill,
and 1.4 keeps the same headroom, rounded up to 0.78 so that the timing
driven passes can still spread the densest windows.

The nine macros keep their masters, sizes and the west-to-east order of
the data flow. The pilot buffers stand in one column 16.0 um inside the
west edge, pins facing east, under the LLR band, whose 265 pins keep every
third M5 track and match north to south. The coefficient table stands
midway between the pilot column and the estimate buffers, level with the
middle of the pilot column. The estimate buffers stand in two columns of
two at the east edge, the eastern column flush with the core edge, pins
facing a 13.0 um channel between them. The macro widths take 53% of the
core width, against 48% in 1.2. The trial of run record r29 placed and
globally routed the 1.2 netlist in this arrangement and found no overflow
after the router's repair passes, with the tightest window at 106% of what
detailed routing can fill. A 16.0 um channel between the estimate columns
made the map worse (tightest window 110%, overflow of the first routes 21%
higher), because it narrowed the logic between the coefficient table and
the estimate buffers, which is where the output stage's readers sit. The
channel therefore stays at 13.0 um.

The M5 to M7 grid is drawn again for the new core with the pitches of 1.0
(M5 2.7 um, M6 5.4 um, M7 10.8 um), which leaves ten M7 straps of each
supply. The feed points where the modem's M8 straps cross them are
generated from the routed DEF for the 162.0 um pitch (200 points). Every
memory and register bank clock gate of 1.2 stays, the spare cells stay at
about 1% of placed cells in 38 clusters, and the scan chains are ordered
by clock leaf.

The cell area is recovered at its causes. The hold repair after the tree
may use all four HB delay cells (HB1 to HB4), so a long hold delay takes
one cell where 1.2 strung two or three. Ports, budgets and the input port
hold cells that they cause are those of 1.2. The ECO stage repairs hold
on the sign-off parasitics wherever it reads less than 6 ps, the least
hold slack that 1.4 must keep at FF in both modes.

7. Power
========

The block's power at TT on the workload run of the testbench (three
full-band symbols after the configuration and coefficient load, 52.9 us) is
measured by the sign-off power check on the routed netlist. The nine
memories drew 31.0 mW of the 49.15 mW of instance power of 1.1, nearly all
of it the energy of the macro clock pin on every edge of ``clk``, while
their chip enables are high for 36.5% (pilot buffers), 33.5% (estimate
buffers) and 79.7% (coefficient table) of the run.

7.1 Memory clock gates
----------------------

Each of the nine memory wrappers passes the macro clock through a clock gate
of its own (``u_macro_gate``), enabled by the wrapper's ``ce`` and held open
by ``scan_mode``. A macro acts on an edge only when ``ce`` is 1, and keeps
its read data otherwise, so the gated macro sees an edge in exactly the
cycles in which it acts. The read register and its gate stay as in 1.1.
The gate is placed beside the macro's clock pin, outside the macro halo, so
that its enable path ends where the macro's ``ce`` pin path ends, and the
clock tree balances the gate's clock input with every other sink.

7.2 Register bank gates
-----------------------

Registers that load under an enable and were clocked every cycle in 1.1 now
sit behind clock gates, listed below. Each gate's enable is the union of the
load conditions of every register behind it, so a register gets an edge in
each cycle in which it loads in 1.1, starting with the first such cycle.
Where one gate serves registers with different conditions (the queue
entries, the step fields, the window tags, the descriptor slots and the
hold tags), each register keeps its own condition behind the gate and
holds on the other edges. An array has one gate for all its elements, so
that it keeps a single clock. None of these registers has a reset, so
unlike the gates of section 5.5 these enables are not forced on in reset.

================================  ==========================================  ====  ====================================
Gate                              Registers                                   Bits  Enable, the first cycle with an edge
================================  ==========================================  ====  ====================================
u_ingest.u_symbol_gate            sh_served, sh_thresh, sh_noise                36  ``symbol_fire``
u_edet.u_thresh_gate              noise_six, thresh_product                     54  ``sym_start`` or a multiply step
                                                                                    (``thresh_count`` not 0)
u_edet.u_group_gate               group_index, group_prbs, group_last,          48  ``group_end``
                                  group_threshold
u_edet.u_power_gate               power                                         37  ``square_valid``
u_edet.u_queue_gate               queue, five descriptors                       95  ``group_done`` or ``desc_pop``
u_solver.u_gen_gate               generator fields (gen_class to gen_desc)      38  ``take_solve`` or ``gen_emit``
u_solver.u_active_gate            active_step, active_tap                       57  ``step_advance`` or ``issue_go``
u_solver.u_next_gate              next_step                                     54  ``step_advance`` or ``next_valid`` 0
u_solver.u_tag_gate               tag, eight entries                            48  ``load_go``
u_solver.u_result_gate            res_slot_valid, res_antenna, res_addr         55  ``res_load``
u_ostage.u_entry_gate             entry_desc, five ring slots                   95  ``grp_done_valid``, with each slot
                                                                                    loaded on its ``write_slot`` bit
u_*_reader.u_tag_gate             hold_tag, seven entries                       77  ``write_first`` or ``write_second``
                                                                                    of any entry
================================  ==========================================  ====  ====================================

7.3 Gates above units
---------------------

No gate is placed above a unit's subtree. By the 1.1 power table the solver
draws the most (8.8 mW), but nearly all of its register power is in the lane
and window registers, whose gates of 1.1 are closed whenever the solver is
idle. A gate above them would save only the clock buffers and gate clock
pins of the subtree while idle, and its enable would have to open a cycle
ahead of the first load of any register below it, which the load conditions
of section 7.2 do not give without a new register. The detector, ingest and
output stage have no long idle stretch in the workload run once pilots
arrive.

7.4 Power figures
-----------------

The figures below are those of the sign-off power check at TT, with the
23.0 mW that the limits add for the memories, from the release run of 1.1
(r20) and the recorded sign-off of 1.2 (r23), and for the idle figure from
the power check alone on its window. They rest on the typical-only
memory models, so they are estimates. The idle figure is taken over the
configuration and coefficient load of the workload run, from the end of
``rst_n`` at 41.25 ns to 10,663.6 ns, before the first pilot beat, with the
clock running.

==========================  =========  =========
Figure                      1.1 (r20)  1.2 (r23)
==========================  =========  =========
Workload, as reported       72.15 mW   52.70 mW
Workload, instance power    49.15 mW   29.70 mW
Idle, as reported           63.18 mW   31.91 mW
Idle, instance power        40.18 mW   8.91 mW
==========================  =========  =========

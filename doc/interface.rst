==========================
ITRIA-CE interface
==========================

1. Ports
========

Every data input is registered before any logic, and every output is driven
straight from a flip-flop. The handshake inputs (``pil_valid``,
``est_*_ready``, ``llr_in_valid``) drive register and clock-gate enables
directly. The ports are listed below by interface.

==================  =====  =====  ======  ================================================
Port                Dir    Bits   Clock   Function
==================  =====  =====  ======  ================================================
clk                 in     1              core clock, 1228.8 MHz
rst_n               in     1              core reset, active low, asynchronous at the pin
pclk                in     1              APB clock, 100 MHz
presetn             in     1              APB reset, active low, asynchronous at the pin
apb_paddr           in     12     pclk    byte address; bits 1:0 are ignored
apb_psel            in     1      pclk    select
apb_penable         in     1      pclk    access phase
apb_pwrite          in     1      pclk    write
apb_pwdata          in     32     pclk    write data
apb_prdata          out    32     pclk    read data, valid with apb_pready
apb_pready          out    1      pclk    transfer ends
apb_pslverr         out    1      pclk    transfer ends in error, with no effect, except
                                          as specification 4.1 gives for a core reset
pil_data            in     96     clk     pilot beat, antenna a in bits 24a+23:24a
pil_valid           in     1      clk     beat valid
pil_ready           out    1      clk     beat accepted when valid and ready
pil_first           in     1      clk     first subcarrier of a DMRS symbol
pil_noise           in     16     clk     noise level, read with pil_first
est_srv_data        out    128    clk     served-port estimate, antenna a in bits 32a+31:32a
est_srv_group       out    7      clk     precoding group, 0 to 68
est_srv_port        out    2      clk     port, 0 to 3
est_srv_last        out    1      clk     last beat of the symbol on this stream
est_srv_empty       out    1      clk     closing beat without an estimate
est_srv_valid       out    1      clk     beat valid
est_srv_ready       in     1      clk     sink ready
est_int_*           ..     ..     clk     interferer stream, as est_srv_*
llr_in_data         in     256    clk     LLR bus from the north neighbour
llr_in_tag          in     8      clk     LLR tag
llr_in_valid        in     1      clk     LLR valid
llr_out_data        out    256    clk     LLR bus to the south neighbour
llr_out_tag         out    8      clk     LLR tag
llr_out_valid       out    1      clk     LLR valid
scan_en             in     1              scan shift enable
scan_mode           in     1              test mode
scan_in             in     12             chain inputs; chain 11 is in pclk, 0 to 10 in clk
scan_out            out    12             chain outputs
==================  =====  =====  ======  ================================================

1.1 Pilot stream
----------------

A beat carries one subcarrier for all four antennas, with I in the low 12
bits and Q in the high 12 bits of each antenna's field, both in two's
complement. A beat transfers on a ``clk`` edge at which ``pil_valid`` and
``pil_ready`` are both 1. The source sends exactly ``12 * NPRB`` beats per
symbol, the first with ``pil_first`` set. ``pil_noise`` is read only on a
beat that starts a symbol. The block may hold ``pil_ready`` low at any time,
and for at most 500 cycles at a symbol start.

``pil_ready`` is not held while ``pil_valid`` is 0. It follows the room in
the two-entry skid buffer in front of ingest, so it can fall and rise in
any cycle, whether or not a beat is offered. A source must raise
``pil_valid`` without waiting for ``pil_ready``.

1.2 Estimate streams
--------------------

A beat carries one port at one pilot tone for all four antennas, with I in
the low 16 bits and Q in the high 16 bits of each antenna's field. A beat
transfers on a ``clk`` edge at which ``est_*_valid`` and ``est_*_ready`` are
both 1. Once valid, a beat is held unchanged until it transfers, except
through a core reset. The two streams are independent, and a stalled sink
stalls only its own stream until the estimate ring fills, then the solver
and ingest behind it. The pilot and estimate rings hold five precoding
groups each, so with both sinks stalled ingest takes at least ten 4-PRB
groups (480 beats) of a symbol before ``pil_ready`` stays low. The two
stream readers take the estimate memories in turn, so two streams with the
same load and ready sinks stay within four beats of each other.

After a core reset ``est_*_group``, ``est_*_port``, ``est_*_last`` and
``est_*_empty`` are 0 until the first beat is offered, and ``est_*_data`` is
not defined. While ``est_*_valid`` is 0, ``est_*_data`` and these four outputs
do not change except through a core reset. They keep the beat that
transferred last, or the values that the reset left.

1.3 LLR bus
-----------

Whatever enters on ``llr_in_*`` leaves on ``llr_out_*`` exactly two cycles
later, unchanged. A cycle with ``llr_in_valid`` low passes on as a cycle with
``llr_out_valid`` low; the data and tag of such a cycle are not defined.

1.4 APB
-------

The bridge follows APB3. Every transfer that reaches the core takes at least
four wait states while it crosses into ``clk`` and back. An access refused
while the core is in reset ends after one wait state, and one whose request
was raised before the ``pclk`` copy of ``rst_n`` was asserted ends with
``apb_pslverr`` on the first ``pclk`` edge that sees the copy
(specification, section 4.1). Bits 1:0 of ``apb_paddr`` are ignored, and
``apb_pstrb`` and ``apb_pprot`` are not provided.

``apb_pready`` is 1 for one ``pclk`` cycle at the end of each transfer, in
its access phase, and 0 in every other cycle. ``apb_pslverr`` is 1 only
together with ``apb_pready``. ``apb_prdata`` changes only in that cycle, to
the read data for a read and to 0 for a write or a transfer that ends with
``apb_pslverr``, and then holds until the next transfer ends. An APB reset
clears it to 0. Because ``presetn`` is synchronised, ``apb_pready`` can still
rise on either of the two ``pclk`` edges after ``presetn`` falls, whether or
not the master is still in the access phase.

An access crosses into the core as a request flag through a two-flop
synchroniser in ``clk``. The bridge raises the request on the rising
``pclk`` edge that first samples ``apb_psel`` and ``apb_penable`` both 1 in
the transfer (edge P). The rising ``clk`` edges after P are called e1, e2,
e3 and e4 below. With the core idle (no access in progress and no core
reset), the core takes the access in the ``clk`` cycle that follows e2, so
a register read returns the value that stands after e2. A register write
takes effect on e4, so a symbol whose first beat is accepted on e4 or
earlier captures the value from before the write, and one accepted on e5
or later the new value. These edges hold in a zero-delay simulation. In
silicon the synchroniser can resolve one edge later, which moves all of
them by one cycle.

2. Registers
============

The register file is in the ``clk`` domain and is reset by ``rst_n``. The
registers are listed below; reserved bits read 0 and ignore writes.

=======  ===========  ====  ==========  ========  ==========================================
Offset   Name         Acc   Bits        Reset     Function
=======  ===========  ====  ==========  ========  ==========================================
0x000    CTRL         RW    0           0         ENABLE: a pil_first beat may start a symbol
0x004    STATUS       RW    1:0         0         BUSY and PEAK (section 2.1)
0x008    NPRB         RW    8:0         273       PRBs in the symbol, 1 to 273
0x00C    START_PRB    RW    8:0         0         common resource block of local PRB 0
0x010    CINIT0       RW    30:0        0         scrambling initialisation, CDM group 0
0x014    CINIT1       RW    30:0        0         scrambling initialisation, CDM group 1
0x018    SERVED       RW    3:0         0x1       bit p set: port p is served
0x01C    THRESH       RW    15:0        0x200     detection threshold multiplier
0x400    COEF[0]      RW    19:0        none      coefficient table word 0
...      ...          ..    ..          ..        ..
0x7FC    COEF[255]    RW    19:0        none      coefficient table word 255
=======  ===========  ====  ==========  ========  ==========================================

The outcome of each kind of access is given below.

===============================================  ===================================================
Access                                           Outcome
===============================================  ===================================================
read or write of CTRL, NPRB, START_PRB,          done; ends without error
CINIT0, CINIT1, SERVED, THRESH
write of NPRB with bits 8:0 at 0 or over 273     no effect; ends with apb_pslverr
read of STATUS                                   done, no side effect; ends without error
write of STATUS with bit 1 at 1                  clears PEAK; ends without error
write of STATUS with bit 1 at 0                  no effect; ends without error
read or write of COEF while idle                 done; a read returns bits 19:0 of the word
read or write of COEF while busy                 no effect, reads 0; ends with apb_pslverr
any other offset                                 no effect, reads 0; ends with apb_pslverr
any access while the pclk copy of rst_n is       no effect, except as specification 4.1 gives
asserted (specification, section 4.1)            for a core reset, reads 0; ends with apb_pslverr
===============================================  ===================================================

A register write while a symbol is in progress is allowed and takes effect at
the next symbol start (specification, section 3.1).

2.1 Status register
-------------------

The two bits of STATUS are listed below. A pilot beat that holds a peak
value (specification, section 3.4) is called a peak beat.

=====  =====  ==================  =====  ==============================================
Bit    Name   Access              Reset  Function
=====  =====  ==================  =====  ==============================================
0      BUSY   read-only           0      a symbol is in progress
1      PEAK   write 1 to clear    0      a peak beat has transferred since the last
                                         clear or core reset
=====  =====  ==================  =====  ==============================================

A peak beat that transfers on ``clk`` edge t sets PEAK at edge t + 1. A
STATUS write with bit 1 at 1 clears PEAK at e3 (section 1.4). A peak beat
that transfers at e2 sets PEAK in the same cycle as the clear, and the set
wins, so PEAK stays 1. A peak beat at e1 or earlier is cleared at e3, and
one at e3 sets PEAK again at e4. A STATUS read returns PEAK and BUSY as
they stand after e2, so it sees a peak beat at e1 but not one at e2. The
core reset clears PEAK, and after it PEAK stays 0 until a peak beat
transfers. The APB reset leaves PEAK as it is.

Release 1.0 has no PEAK. There bit 1 of STATUS reads 0, and a STATUS write
ends with ``apb_pslverr`` and has no effect. Nothing else at the ports and
registers differs between the two releases. Release 1.2 behaves as 1.1 at
every port and in every register in every cycle, so this document holds
for it unchanged.

3. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as
listed below.

==================================================  ====================================================
Requests                                            Outcome
==================================================  ====================================================
COEF write and a pil_first beat in the same cycle   the write is judged against BUSY before the beat:
                                                    it is done, and the symbol's first solve waits for it
COEF access and a symbol in progress                the access ends with apb_pslverr and no effect
register write and a symbol start                   a first beat accepted on e4 or earlier captures
                                                    the value from before the write (section 1.4)
register write during a symbol                      the symbol keeps the values it captured
STATUS clear and a peak beat in one cycle           the set wins, and PEAK stays 1
STATUS read and a peak beat in one cycle            the read returns PEAK from before that beat
STATUS write with bit 1 at 0 and PEAK at 1          PEAK stays 1; the write ends without error
pilot buffer: ingest write and solver read          the read wins; ingest drops pil_ready for a cycle
estimate buffer: solver writes and stream reads     the writes wait in a two-word queue for the
                                                    write slot of every third cycle; the reads take
                                                    the other cycles and any write slot left unused
estimate buffer: served and interferer reads        a reader takes every read slot that the other
                                                    does not want; when both want one, they take
                                                    turns. Neither stream's beats change
rst_n and a pilot or estimate beat                  a beat on the first clk edge that sees the
                                                    synchronised reset transfers normally; none after
rst_n and an APB access in the core                 the access ends with apb_pslverr; a write already
                                                    passed to the core may or may not have effect
STATUS clear while rst_n is asserted                the access ends with apb_pslverr, as every access
                                                    during a core reset; PEAK is 0 from the reset
                                                    whether or not the clear acts
presetn and an APB access in the core               the access completes in the core; its acknowledge
                                                    is discarded
presetn and PEAK                                    PEAK is kept
rst_n or presetn and the LLR bus                    no effect on the LLR bus
==================================================  ====================================================

=========================================
r14: mutant survivors against port traces
=========================================

The mutant draw over all modules caught 25 of 30 mutants, one short of the
bar of 26. Each of the five survivors was run on the mutated netlist that
the mutant check builds, in all twelve bench runs, with the port trace of
the testbench compiled in (``ITRIA_PORT_TRACE``). Every trace was compared
with that of the same netlist with no mutant on (``+signoff_mutant=150``),
output by output at every edge of its clock. The comparison was repeated
with random start values in every flip-flop and memory.

The survivors and the first output that differs are listed below.

====  ==================================  ==============================  =============================
No.   Place                               Change                          First output that differs
====  ==================================  ==============================  =============================
2     rtl/itria_ingest.sv:383             group_base reset value, bit 2   none in any cycle of any run
12    rtl/itria_ce.sv:348                 coef_ce stuck at 1              none in any cycle of any run
14    rtl/itria_sram_256x32.sv:36         read_done ignores the write     none in any cycle of any run
20    rtl/itria_solver.sv:283             written[0] stuck at 1           none in any cycle of any run
21    rtl/itria_ingest.sv:401             sh_noise loads when not fired   none in any cycle of any run
====  ==================================  ==============================  =============================

A caught mutant (number 0, in the detector) was traced the same way as a
control. Its first difference is on ``est_srv_data`` at cycle 20,119 of
scattered and cycle 13,550 of workload, so the comparison does find a
change at the ports.

No output of the block sees the five survivors in these runs, so no check
at the ports can catch them with this stimulus. Their reasons stand in
tb/pending, which now also gives the trace result, and the draw stays open
at 25 of 30.

The same work found outputs that the testbench did not judge in every
cycle. The interface description now states their behaviour (sections 1.1,
1.2 and 1.4), and the testbench checks it. Each new check was seen to fail
on a copy of the RTL with one change, and passes on the design. Each
change was tried in workload, reset_core, reset_apb and busy_writes.

=========================================  =========================================  ==========================
Check                                      Change in the copy                         Runs that failed
=========================================  =========================================  ==========================
stream outputs held while not valid        reader output register always clocked      workload, reset_core,
                                                                                      busy_writes
apb_pslverr only with apb_pready           pslverr not cleared after a transfer       reset_core, busy_writes
apb_pready only at the end of a transfer   pready held one cycle longer               all four
apb_prdata 0 at the end of a write         a write answered with the register         all four
apb_prdata held between transfers          prdata cleared at a transfer's start       reset_core, reset_apb,
                                                                                      busy_writes
apb_prdata 0 after an APB reset            prdata kept through the bridge reset       reset_apb
=========================================  =========================================  ==========================

``pil_ready`` is not held while ``pil_valid`` is 0. In the stalls run it
fell once and rose three times in such cycles, so the interface now says
that it is free there, and nothing is checked.

The sign-off lines after the change are given below.

::

    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 181 s
    OPEN  mutants      1 of 2 items passed, 436 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The figures before and after the new checks are compared below, the
counts from the workload run.

=========================================  ==========  ==========
Figure                                     Before      After
=========================================  ==========  ==========
Mutants caught, all modules                25 of 30    25 of 30
Lines covered                              99.8%       99.8%
Branches covered                           99.0%       99.0%
Stream cycles without a beat, judged       0           117,715
APB output samples judged                  151         5,277
=========================================  ==========  ==========

Before the change the APB outputs were judged once a transfer, at its end.

Two outputs are still not judged in every cycle. The interface leaves
``llr_out_data`` and ``llr_out_tag`` not defined while ``llr_out_valid`` is
0, although the stages hold them, and ``scan_out`` is tied to 0 in the RTL
but driven from the chains in the netlist.

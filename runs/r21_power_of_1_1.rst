=====================================================
r21: power of 1.1 by unit and class, and 1.2's plan
=====================================================

The instance table of the sign-off power check of the 1.1 release run
(r20, commit 38b08da; TT, routed netlist, activity of the whole workload
run) was taken apart by ``flow/power_table.py`` before the RTL patch of 1.2
was fixed. The table sums to 49.15 mW, which with the 23.0 mW that the
limits add for the memories gives the reported 72.15 mW. The memory figures
rest on the typical-only models and are estimates.

Power by class
==============

The classes of the 1.1 table are listed below, in mW.

===================  ======  ========  =========  =======  =====
Class                Cells   Internal  Switching  Leakage  Total
===================  ======  ========  =========  =======  =====
memories                  9     29.80       0.03     1.16  30.99
flip-flops            10700      7.52       0.64     0.03   8.19
clock gates             122      0.11       0.05     0.00   0.16
clock tree buffers      820      1.49       2.47     0.00   3.96
hold buffers           2748      0.66       0.15     0.00   0.82
combinational cells   35344      1.74       3.22     0.07   5.03
===================  ======  ========  =========  =======  =====

Each memory drew 3.43 to 3.45 mW, 3.31 mW of it the internal energy of its
clock pin on every edge of ``clk``, because the macro clocks run free.

Power by unit
=============

Cells without a unit in their name take the unit that receives their load.
The estimate buffers count under the output stage.

=================  ========  ==========  ===========  ==========  ====  =====  =====
Unit               Memories  Flip-flops  Clock gates  Clock tree  Hold  Logic  Total
=================  ========  ==========  ===========  ==========  ====  =====  =====
u_ingest               0.00        0.65         0.01        0.25  0.10   0.17   1.17
u_edet                 0.00        0.86         0.00        0.37  0.00   0.24   1.48
u_solver               0.00        4.10         0.11        1.72  0.02   2.87   8.82
u_ostage              13.79        1.44         0.03        0.90  0.04   0.71  16.91
u_seq                  0.00        0.15         0.00        0.09  0.00   0.01   0.25
u_llr                  0.00        0.74         0.01        0.15  0.64   0.78   2.32
pilot buffers         13.77        0.15         0.01        0.15  0.01   0.04  14.12
coefficient table      3.43        0.03         0.00        0.03  0.01   0.00   3.51
top                    0.00        0.06         0.00        0.30  0.00   0.21   0.57
=================  ========  ==========  ===========  ==========  ====  =====  =====

Of the flip-flops, 8,720 are clocked through a gate (5.17 mW) and 1,980 by
the tree directly (3.02 mW). Of the latter, 1,151 load under an enable that
synthesis built as a multiplexer on a free-running clock, and they drew
1.68 mW, 1.46 uW each, almost all of it clock-pin energy.

Plan and estimates
==================

The saving of each step was estimated from these tables, as follows.

=====  ===================================================  =========  ===============================================
Step   Change                                               Estimate   Basis
=====  ===================================================  =========  ===============================================
1      a clock gate at each memory, enabled by ``ce``       17.9 mW    3.31 mW of clock-pin power per memory times the
                                                                       share of cycles without an access
2      gates in front of the enabled register banks         1.0 mW     1.13 mW of flip-flop power in the 771 bits
       with a free clock (specification, section 7.2)                  chosen, most of them idle, and their share of
                                                                       the leaf wires, less about 1.3 uW per new gate
3      HB delay cells for the hold repair                   0.3 mW     0.82 mW in 2,748 BUFx2 and BUFx4 hold buffers
4      sizing down on paths with slack                      0          tried at the clock tree stage, where it changed
                                                                       no cell of 52,612
=====  ===================================================  =========  ===============================================

The goal of 53.0 mW as reported asks for 30.0 mW of instance power, 19.15
mW below 1.1. Step 1 gives 17.9 mW, so the logic and the tree must give at
least 1.3 mW, which steps 2 and 3 are estimated to give. No gate above a
unit was planned, since the largest unit, the solver, keeps its lane
registers behind gates of 1.1 that close when it is idle (specification,
section 7.3).

Idle figure of 1.1
==================

The configuration and coefficient load of the workload run last from the
end of ``rst_n`` at 41.25 ns to 10,663.6 ns, when ``pil_valid`` first rises
(first pilot beat at cycle 13,102). The sign-off power check on that window
alone (``make power-idle-1.1``, ``signoff/itria_ce_idle.toml``) gave
63.18 mW as reported, 40.18 mW of instance power: memories 30.90, flip-flops
4.31, clock tree 2.83, combinational 1.17, hold buffers 0.90 and clock
gates 0.06 mW. The LLR bus runs through the window, and the testbench
drives new pilot data before ``pil_valid``, so ingest's input register
still toggles.

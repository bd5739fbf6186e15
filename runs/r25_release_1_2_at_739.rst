===============================================
r25: the routed 1.2 block at 739.8 ps, by class
===============================================

Before the RTL of 1.3 was fixed, the routed netlist of release 1.2 (commit
1ec718f, the layout of r23 and r24) was timed at SS with the sign-off
parasitics of that layout and the constraint files of 1.3, in both modes.
The timer took the worst path to every endpoint under 0 ps
(``flow/report_classes.tcl``), and ``flow/path_classes.py`` grouped them by
start and end register. The same netlist at 813.8 ps has no endpoint under
+22.2 ps.

Failing classes
===============

In the functional mode 385 endpoints fail, in the eight classes below. The
shift mode has none.

==========================================  =====  ========  ========  ====================
Class (start to end)                        Count  Worst ps  TNS ps    Fix at its cause
==========================================  =====  ========  ========  ====================
Coefficient word to the ten lanes             124     -51.8   -3245.8  synthesis at 739.8 ps
(``g_slot.coef`` to ``low``, ``high``)
Window load choice (``next_step``,             62     -51.8   -2142.3  synthesis at 739.8 ps
``active_step`` to ``tag``, ``tag_valid``,
pilot address)
Lane product add                               40     -51.5   -1178.3  synthesis at 739.8 ps
(``low``, ``high`` to ``product``)
Detection arithmetic (``u_edet``)              43     -51.1   -1214.6  synthesis at 739.8 ps
Operand register to the lanes                   6     -48.2    -133.4  synthesis at 739.8 ps
(``g_slot.pilot`` to ``low``, ``high``)
Descrambled pilots into detection              64     -43.1   -1398.0  synthesis at 739.8 ps
(``ing_z`` to ``u_edet.sums``)
Lane accumulate (``first_p2`` to ``acc``)      36     -41.6    -576.1  synthesis at 739.8 ps
Descrambling (``u_ingest``)                    10     -32.7    -190.0  synthesis at 739.8 ps
==========================================  =====  ========  ========  ====================

Every failing path is a register-to-register path of one stage: a 14 by 5
multiply, an add of 23 or 25 bits, the detector's squares and sums, or the
choice of the next window load. No path fails through a memory pin or a
port. The 1.2 netlist was synthesised for 813.8 ps, where the synthesis
estimate met the clock with 3 ps to spare using ripple adders (chains of
``FAx1`` cells on the worst paths). Synthesised again for 739.8 ps, the same
RTL met the estimate with 2 ps to spare (42,033 cells against 40,964), the
margin that ended at +22.2 ps on the 1.2 layout. None of these classes
therefore needs a pipeline register, and none was added: a register on the
operand, coefficient or step paths would also need its twin on the tags
that travel with it, which the synthesis result does not call for.

Ports
=====

The classes that the plan expected at the ports were timed the same way,
with a limit of 100 ps. None fails.

======================================  ===========  ================================
Port path at 739.8 ps                   Slack, ps    Fix
======================================  ===========  ================================
``est_int_ready`` to the reader         +19.0        skid register (RTL patch of 1.3)
``est_srv_ready`` to the reader         +50.8        skid register (RTL patch of 1.3)
Estimate outputs (296 ps budget)        over +100    registers placed at their pins
Pilot inputs (333 ps budget)            over +100    registers placed at their pins
LLR bus (370 ps each side)              over +100    none
======================================  ===========  ================================

The ready inputs are the closest. In 1.2, ``est_*_ready`` enters the pop of
the landing buffer, whose result moves the read pointer, the valid bits, the
beat count and the output clock gate. The 1.3 patch takes the ready input
off that path: the buffer pops on registered state, a beat popped while the
output register is held waits in a skid register, and the ready input only
loads the output and skid registers. The estimate outputs of 1.2 drive wires
of up to 110 um to the east pins and still meet the 296 ps budget by more
than 100 ps at SS, but their boundary arcs follow those wires, so the port
registers of the estimate and pilot interfaces are placed at their pins in
1.3.

Not checked
===========

Hold was not timed at 739.8 ps on the 1.2 layout, since hold does not
depend on the period. The class table is of the functional mode at SS
only.

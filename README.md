# ITRIA-CE

ITRIA-CE detects the DMRS ports in use and estimates the channel of every
active port for one NR downlink component carrier of up to 273 PRBs at
30 kHz spacing, on four receive antennas. It is an arrayable ASAP7 hard
macro of 123.12 x 178.2 um clocked at 1228.8 MHz, or at 1351.68 MHz as the
faster grade of release 1.3, or in 111.96 x 162.0 um at 1228.8 MHz as
release 1.4, with nine SRAM macros,
ten complex-by-real MAC lanes in five slots and a 265-bit LLR bus that
passes north to south through it in two register stages. The modem places
four instances in a column.

<img src="doc/units.png" alt="Routed itria_ce with every standard cell coloured by its unit" width="400">

The routed block, with every standard cell coloured by its unit and the
nine memories outlined. Pilots enter on the west, where ingest and the
sequencer sit beside the column of pilot buffers, and the energy detector
fills the south-west. The five lane slots lie around the coefficient
table, with their operand multiplexers beside the window rings, and the
output stage takes the east half around the estimate buffers. The LLR
stages are the two strips on the north and south edges. Grey cells are the
clock tree, the hold and repair buffers and the 38 spare cell clusters.
`make units-picture` draws the picture from the routed DEF; the routed
layout itself is in `doc/layout.png`. The pictures of releases 1.2 to 1.4
follow under Status.

## Status

The RTL is frozen at commit eeb1e3e (ten lanes), and the RTL patch of
release 1.3 at commit 1ad592c; a later change to either needs a reason
from a report, a review or a failing test. The layout carries 456 spare
cells in 38 clusters, its scan chains are ordered by clock tree leaf, and
the flow ends in an ECO stage on the routed database (ITRIA-CE floorplan
and clocking, section 9). The LEF abstract and the Liberty views at SS, TT
and FF are kept in `views/`, and those of releases 1.1 to 1.4 in
`views/1.1/` to `views/1.4/`.

The releases are listed below. The release run of 1.0 (r18) ended on the
mutant draw over all modules alone, which caught 25 of 30 against a bar of
26. Its layout, rebuilt byte for byte, now ends **SIGNOFF PASS** under the
release bars (r33), since the sign-off command now sets one survivor aside
by rule and catches 26 of 30, and every own check of 1.0 passed. Release
1.1 is not signed off: its draw still ends at 25 of 30. Release 1.2 ends
**SIGNOFF PASS** under the release bars (r24), but two of its own checks
against 1.1 fail, the clock arrival at the port registers and the Liberty
arcs, each by more than its 10 ps, so it is not signed off at every target
(Open, below). Release 1.3, the 1351.68 MHz grade of 1.2, ends **SIGNOFF
PASS** under the release bars (r28), and every own check of 1.3 passed.
Release 1.4, the 1.2 block in a 162.0 um high outline, ends **SIGNOFF
PASS** under the release bars (r31), and every own check of 1.4 passed,
but it misses the starting utilisation of the requirements: its outline
starts at 62.9% against 52% (Open, below). One own class timer reading of
its shift-mode hold, 0.4 ps under the 6 ps target where the sign-off reads
+8.1 ps, is listed under Open too.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 8211be1 | r18, r33 | SIGNOFF FAIL in r18, on the mutant draw alone (25 of 30, bar 26); the same layout SIGNOFF PASS under the release bars in r33 (26 of 30), every own check passed | first release |
| 1.1 | 38b08da | r20 | SIGNOFF FAIL, on the mutant draw alone (25 of 30, bar 26) | STATUS.PEAK, a sticky flag of a pilot value of at least 1024 or at most -1025, made in metal only on 27 spare cells; a STATUS write now ends without error |
| 1.2 | 1ec718f | r24 | SIGNOFF PASS under the release bars; two own checks against 1.1 missed (clock arrival, Liberty arcs) | power recovery: clock gates at the nine memories and 13 at register banks, HB cells for hold, a new layout; 52.70 mW as reported on the workload against 72.15 mW (estimate); clock arrival at the port registers and the Liberty arcs miss their 10 ps limits against 1.1 |
| 1.3 | 5a82dcb | r28 | SIGNOFF PASS under the release bars; every own check passed | the 1351.68 MHz grade of 1.2 (739.8 ps): a skid register in each estimate reader, synthesis and a new layout at 739.8 ps on the floorplan of 1.2, port registers at their pins; the same function, cycles, pins and outline as 1.2; 57.66 mW as reported (estimate) |
| 1.4 | cf0ced6 | r31 | SIGNOFF PASS under the release bars, every own check passed; starting utilisation 62.9% against 52% (missed) | area recovery: the 1.2 RTL byte for byte at 1228.8 MHz in a 111.96 x 162.0 um die (18,137.5 um2 against 21,940), ten M8 pitches high; new pins, grid, feed points and views; all four HB cells for hold and an ECO hold floor of 6 ps; 52.33 mW as reported (estimate) |

Release 1.1 (ITRIA-CE specification, section 6.1) keeps the RTL and the
build of 1.0 and adds its own RTL and testbench patches (`eco/1.1/`), a
hand-written edit list on the spare cells of the 1.0 netlist, an ECO
stage that applies it to the final database of 1.0 and routes only the
touched nets, and its own sign-off configuration
(`signoff/itria_ce_1_1.toml`), whose [frozen] table keeps the ports, pins,
pin order, outline, base layers and clock tree of 1.0 and allows no cell
added, removed, moved or resized. What changed for the chip team is in
the ITRIA-CE integration notes, section 11.

Release 1.2 (ITRIA-CE specification, sections 6.2 and 7) is a new layout
of the 1.1 design at the same function, ports, pins and outline. Its RTL
is the patched copy of 1.1 with the patch of `revision/1.2/`, which gates
the clock of each memory by its chip enable and puts register banks that
had a load enable behind 13 clock gates, each enabled by the union of its
registers' load conditions. The whole flow runs from synthesis in
`build/itria_ce_1_2` (flow variant `rev_1_2`, settings
`flow/config_1_2.mk`), and its sign-off configuration is
`signoff/itria_ce_1_2.toml`. Its own checks compare it with 1.1: the port
traces of both RTLs over the twelve locked and six directed runs
(`revision/1.2/itria_tb_gates.sv`), a proof of the 1.2 RTL against the 1.1
RTL with each gate taken as the load enable of its registers, the clock
arrival at the port registers, and the views. What changed for the chip
team is in the ITRIA-CE integration notes, section 12.

Release 1.3 (ITRIA-CE specification, section 6.3) is the 1.2 design
clocked at 1351.68 MHz (739.8 ps) for modems whose core clock runs at
eleven times the sample rate. Its RTL is the patched copy of 1.2 with the
patch of `revision/1.3/`, which adds a skid register to each estimate
reader, so that `est_*_ready` loads only the output and skid registers and
the beat count. Timed at 739.8 ps, the routed 1.2 block failed in eight
classes of one-stage paths (run r25), all met by synthesis at 739.8 ps, so
no other register was added. The whole flow runs in `build/itria_ce_1_3`
(flow variant `rev_1_3`, settings `flow/config_1_3.mk`, constraints
`constraints/itria_ce_1_3_*.sdc`) on the floorplan of 1.2, with the
estimate and pilot port registers placed at their pins, no xp cell, and
an ECO stage that sizes up the drivers of nets over the slew limit as the
sign-off timer finds them. Its own checks compare it with 1.2: transfer
traces over the twelve locked and four directed runs
(`revision/1.3/itria_tb_grade.sv`), the LEF, and directed runs for the
three mutant survivors (`revision/1.3/itria_tb_survivors.sv`). What
changed for the chip team is in the ITRIA-CE integration notes, section
13.

Release 1.4 (ITRIA-CE specification, section 6.4) is the 1.2 block in a
die 162.0 um high, ten of the modem's 16.2 um M8 pitches, and 111.96 um
wide: 18,137.5 um2 against 21,940 um2, for modems whose column of four
instances must give up height (648.0 um against 712.8 um). Its RTL is the
patched RTL of 1.2 byte for byte and its constraint files are those of
1.0, so its function, ports, budgets, latency and cycles are those of
1.2. The whole flow runs from synthesis in `build/itria_ce_1_4` (flow
variant `rev_1_4`, settings `flow/config_1_4.mk`) with its own outline,
macro arrangement, pins, M5 to M7 grid, feed points
(`signoff/itria_ce_1_4.feeds.toml`) and a placement density of 0.78 taken
from the row fill of the scan-swapped netlist in the smaller core. The
trial of the 1.2 netlist in the outline (run record r29) fixed the macro
arrangement and the estimate channel, and let the hold repair after the
tree use all four HB delay cells, which cut 164 hold cells. The ECO stage
repairs hold only below 6 ps, the least hold slack that 1.4 must keep at
FF: at 8 ps, as in layout a of run record r30, it added 1,014 hold cells
for slack that no target asks. Against 1.2 the final netlist has 224
fewer hold cells and 78 fewer clock tree cells, and its cells fill
67.8% of the rows (1.2: 51.8%). Its sign-off configuration,
`signoff/itria_ce_1_4.toml`, takes the locked limits of 1.4 and the 1.4
feed points, and its own fault `outline_of_1_2` shows the floorplan check
failing on the 1.2 outline. What changed for the chip team is in the
ITRIA-CE integration notes, section 14.

<img src="doc/units_1_4.png" alt="Routed layout of release 1.4 with every standard cell coloured by its unit" width="280">

The routed layout of 1.4, coloured as below (`make units-picture-1.4`).
The nine macros keep the west-to-east order of 1.2 in the shorter core:
the pilot column on the west, the coefficient table among the lane slots,
and the estimate buffers in two columns at the east edge around a 13.0 um
channel, where the output stage's readers sit.

<img src="doc/units_1_3.png" alt="Routed layout of release 1.3 with every standard cell coloured by its unit" width="300">

The routed layout of 1.3, coloured as below (`make units-picture-1.3`).
The output stage reaches the east edge, where the estimate port registers
now sit at their pins.

<img src="doc/units_1_2.png" alt="Routed layout of release 1.2 with every standard cell coloured by its unit" width="300">

The routed layout of 1.2, coloured as above (`make units-picture-1.2`).
The floorplan, macros and pins are those of 1.0, and the placement is new.

<img src="doc/eco_1_1.png" alt="The spare cells and nets of the 1.1 ECO on the west edge of the routed block" width="240">

The west strip of the 1.1 layout, beside the pilot buffers, drawn by
`make eco-picture-1.1`. The 27 spare cells that the edits use are red, the
three 1.0 cells whose pins moved are blue, and the wires of the nets that
the edits name are dark grey. The flag flip-flop is marked PEAK. Unused
spares are pale red.

`make signoff` from a fresh clone of commit cefb744 with an empty build
(run r17, 69 minutes on 8 threads) rebuilt the 1.0 layout of r16 byte for
byte and ended **SIGNOFF OPEN** on the mutant draw alone. Its release run
(r18, on commit 8211be1) ended SIGNOFF FAIL on the same draw, since a
release allows nothing open. In r33 the same layout, built again from an
empty build folder and equal to it byte for byte, ended **SIGNOFF PASS**
under the release bars with 31 checks passed, the mutant draw at 26 of 30
and the record of r17 among them, and every own check of 1.0 passed.

The sign-off of 1.1 (run r19, `--record` on commit 1f51982, after a build
from empty that rebuilt 1.0 and its views byte for byte) passed 30 checks,
frozen, equivalence, rtl, timing in both modes, gate-level simulation and
the goals of no cell added, removed, moved or resized among them, and
ended **SIGNOFF OPEN** on the same mutant draw. Every own check of 1.1
passed (run record r19).

**Release 1.1 is commit 38b08da, and it is not signed off.** Its release
run (r20, `make signoff THREADS=8 SIGNOFF_FLAGS_1_1=--release` from a
fresh clone, 110 minutes) rebuilt both layouts byte for byte and ran both
configurations and every own check. On 1.1, 31 checks passed, frozen,
equivalence, rtl, timing in both modes, goals and the record of r19 among
them, and the mutant draw failed under the release bars. On 1.0 it ended
SIGNOFF OPEN with the record of r17 passing (run record r20).
The later commits add the ECO picture and the records of r20.

**Release 1.2 is commit 1ec718f.** Its release run (r24, `make signoff
THREADS=12 SIGNOFF_FLAGS_1_2=--release` from a fresh clone) rebuilt 1.0
and 1.1 byte for byte, built 1.2 byte for byte as in r23, and ran the three
configurations and every own check. On 1.2 the sign-off command ended
SIGNOFF PASS with 31 checks passed, the power goal and the record of r23
among them; on 1.0 and 1.1 it ended SIGNOFF OPEN on the mutant draw, as
before. Every own check passed except the two listed misses of 1.2
(run record r24). The later commits add the records of r24,
the gate path report and the rebuild check.

**Release 1.3 is commit 5a82dcb.** Its release run (r28, `make signoff
THREADS=12 SIGNOFF_FLAGS_1_3=--release` from a fresh clone) built the four
releases side by side, rebuilt 1.0, 1.1 and 1.2 byte for byte, built 1.3
byte for byte as in its recorded sign-off r27, and ran the four
configurations and every own check. On 1.3 the sign-off command ended
SIGNOFF PASS with 31 checks passed, the power goal and the record of r27
among them; on 1.2 it ended SIGNOFF PASS, and on 1.0 and 1.1 SIGNOFF OPEN
on the mutant draw, as before. Every own check passed except the two
listed misses of 1.2 (run record r28). The later commits add the records
of r28 and the documents of 1.3.

**Release 1.4 is commit cf0ced6.** Its release run (r31, `make signoff
THREADS=12 RELEASE_THREADS=4 SIGNOFF_FLAGS_1_4=--release` from a fresh
clone with an empty build and home folder, 216 minutes) built the five
releases side by side, rebuilt 1.0 to 1.3 byte for byte, rebuilt the 1.4
views byte for byte as committed, and ran the five configurations and
every own check. On 1.4 the sign-off command ended SIGNOFF PASS with 31
checks passed, the lock of the 1.4 limits, the goals (18,138 um2, 52.33 mW,
17,206 cycles) and the record of r30 among them; on 1.2 and 1.3 it ended
SIGNOFF PASS, and on 1.0 and 1.1 SIGNOFF OPEN on the mutant draw, as
before. Of the 64 steps of `make signoff`, 62 passed; the two failures are
the listed misses of 1.2 (run record r31). The later commits add the
records of r30 and r31 and the documents of 1.4.

Figures through the memories rest on the typical-only SRAM models and are
estimates. The figures of 1.0 come from run r17 on commit cefb744, the
same layout as the release run r18 and the sign-off r33, and where marked
r33 from that run; those of 1.1 from run r19, and those
of 1.2 from its recorded sign-off r23 on commit 1a30896 and the own checks
run on that build. Those of 1.3 come from its recorded sign-off r27 on
commit 6a061c8 (layout e) and, where marked r28, from the own checks of
its release run on the same layout. Those of 1.4 come from its recorded
sign-off on the layout built from commit be4492e (layout b of run record
r30) and the own checks run on that build; its release run r31 gave the
same figures.

| Target | Limit | 1.0 (r17) | 1.1 (r19) | 1.2 (r23) | 1.3 (r27) | 1.4 (r30) |
|---|---|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 813.8 ps, 1.3 at 739.8 ps | +23.6 ps | +23.6 ps | +22.2 ps | +26.1 ps at 739.8 ps | +17.7 ps at 813.8 ps |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +8.7 ps | +8.7 ps | +2.6 ps | +8.0 ps (1.3 target >= +6 ps) | +8.1 ps in both modes (1.4 target >= +6 ps) |
| New logic of 1.1, setup at SS and hold at FF | slack >= 0 | | +195.8 ps, +16.3 ps | as in the whole block | as in the whole block | as in the whole block |
| Shift mode at 100 MHz, setup and hold | slack >= 0 | +272.3 ps, +8.7 ps | +195.8 ps (flag D), +8.7 ps | +306.1 ps, +2.6 ps | +158.3 ps, +8.0 ps | +311.3 ps, +8.1 ps |
| Clock insertion at SS | <= 350 ps (target 300) | 239 ps (own check), 223 ps mean (sign-off) | 239 ps (own check), 223 ps mean (sign-off) | 259 ps (own check, r24), 243 ps mean (sign-off) | 255 ps (own check, r28), 236 ps mean at the port registers (sign-off) | 244 ps (own check), 225 ps mean (sign-off) |
| Clock skew at SS | <= 80 ps (target 50) | 30 ps (own check), 19 ps (sign-off) | 30 ps (own check) | 31 ps (own check, r24), 25 ps (sign-off) | 36 ps (own check, r28) | 33 ps (own check) |
| Full-band symbol | <= 20,000 cycles (specified 17,208) | 17,206 cycles (14.0 us) | 17,206 cycles | 17,206 cycles | 17,206 cycles (12.7 us) | 17,206 cycles |
| SLVT share | <= 32% of cells | 8.7% | 8.7% | 7.6% (r24) | 12.3% (r28) | 10.1% |
| Static IR drop per rail | <= 3% (block design target 2%) | 0.88% VDD, 0.87% VSS | 0.88% VDD, 0.87% VSS | 0.71% at worst | 0.76% VDD, 0.70% VSS | 0.70% VDD, 0.72% VSS, at the 200 feed points of the 1.4 outline |
| Starting utilisation, cells and macros over the core | 52%, the outline set from it | 52.0% from synthesis (r09), 53.0% at the floorplan stage (r33) | the outline and netlist of 1.0 | 51.8% from synthesis, 52.9% at the floorplan stage (r33) | 54.0% at the floorplan stage (r33) | **62.9%** from synthesis, 64.1% at the floorplan stage (r33), missed |
| Die area | goal <= 21,940 um2, 1.4 <= 18,150 um2 | 21,940 um2 (123.12 x 178.2 um) | 21,940 um2, the same outline | 21,940 um2, the same outline | 21,940 um2, the outline of 1.2 | **18,137.5 um2** (111.96 x 162.0 um, goal 18,150) |
| Cells added, removed, moved, resized against 1.0 | 0 each | | 0, 0, 0, 0 (30 cells rewired, 65 nets rerouted) | not a target (new layout) | not a target (new layout) | not a target (new layout) |
| Router and deck DRC, LVS | 0 | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| LLR pins abut, south matches north | every pin | 265 of 265 | 265 of 265 | 265 of 265 (r24) | 265 of 265 (r28) | 265 of 265 at a 162.0 um pitch |
| Pair boundary timing, views against routed netlists | within 10 ps | 3.3 ps worst | 3.3 ps worst (scan_in[3], hold at SS) | 5.8 ps worst (scan_in[6], hold at SS, r24) | 7.7 ps worst (scan_in[9], hold at SS, r28) | 6.8 ps worst (est_int_ready, hold at SS) |
| Coverage, lines and branches | >= 90% | 99.8%, 99.0% | 99.8%, 99.0% | 99.8%, 98.7% | 99.8%, 98.8% | 99.8%, 98.7% |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 26 of 30, 20 of 20 (r33; 25 of 30 in r17) | **25 of 30** (open), 20 of 20 | 26 of 30, 20 of 20 | 27 of 30, 20 of 20; the three survivors caught by directed runs of the 1.3 bench | 26 of 30, 20 of 20 |
| Spare cells | about 1% of placed cells | 456 in 38 clusters | 429 free, 27 used in clusters 00 to 05 | 456 in 38 clusters, as 1.0 | 456 in 38 clusters, as 1.0 | 456 in 38 clusters, 1.01% of placed cells |
| Cells | planned 48,000 placed | 41,477 synthesised, 49,734 final | 41,212 synthesised (reference only), 49,734 final | 40,955 synthesised, 49,246 final | 43,224 synthesised, 51,696 final | 40,955 synthesised, 49,109 final |
| Power at full clock, TT, workload | | 72.2 mW as reported, 49.2 mW with the memories counted once (estimate) | 72.1 mW as reported (estimate) | **52.70 mW** as reported, 29.70 mW with the memories counted once (goal 53.0 mW, estimate) | **57.66 mW** as reported, 32.36 mW with the memories counted once (goal 60.0 mW, estimate) | **52.33 mW** as reported, 29.33 mW with the memories counted once (goal 53.0 mW, estimate) |
| Clock arrival at each interface's port registers against 1.1, SS and FF | within 10 ps | | | **+22.1 ps** at SS, +12.3 ps at FF (open) | not a target; within 14 ps of 1.2 (`make arrival-1.3`) | not a target (new footprint); listed in the integration notes, section 14 (`make arrival-1.4`) |
| Boundary arcs of the Liberty views against 1.1 | within 10 ps | | | **4,828 of 7,536** over at SS (open) | not a target | not a target (new footprint) |
| LEF pins, layers and outline against 1.1 | equal | | | equal | equal to 1.2's | not a target; new outline and pin positions, the edges and pin order of 1.2 |
| Ports of every run against 1.1, every cycle | equal | | | 18 runs equal | against 1.2: 16 runs equal transfer by transfer, the LLR bus in every cycle, the last estimate 0 cycles later | the 1.2 RTL byte for byte |
| Registers and ports against 1.1, gates as load enables | proved equal | | | equivalent | | the 1.2 RTL byte for byte |

Open:

- Mutants over all modules of 1.1 (the patched RTL): 25 of 30 caught, one
  under the bar. Four survivors stop at the sign-off command's fixed proof
  limits (20 s of CPU for the output proof, 16 s for the set-aside
  analysis, the same at patience 3 and 30), and no output differs in any
  cycle of the twelve runs with any of the five (r14). The fifth
  (`sh_noise` loaded when no symbol fires) changes state only from a start
  without reset with NPRB at 0, a value the register refuses. The row in
  `tb/pending` starts with `tool:` and gives each cause. It was tried again
  on sign-off command 1.6d in r19, r28, r31, r33, r34 and r35, with the
  same five survivors. The same draw on the 1.0 RTL now sets survivor 2 aside by rule
  and passes at 26 of 30 (r33), so its row was removed; on 1.1 survivor 2
  still stops at the limit. Six mutants made by hand in the new logic of
  1.1 were each caught by the 1.1 testbench (r19).
- Limits of the 1.1 checks (r19): the testbench checks that expect PEAK
  at 0 cannot fail on the 1.0 RTL, which reads bit 1 as 0; a peak beat on
  the edge where rst_n falls and presetn in the setup phase of a clear are
  not driven; the four-state reset check runs on the patched RTL, not on
  the 1.1 netlist; and the own report of the paths through the new logic
  finds no pclk path to the flag in shift mode, where the sign-off timing
  gives +195.8 ps, so the sign-off figure is used.
- The sign-off power figure counts each memory twice, in its Liberty view
  and in the statement of work's figure that the locked limits add
  (ITRIA-CE integration notes, section 7).
- Hold at FF has 8.7 ps of slack, 0.1 ps under r11, on a shift hop into
  ingest's Gold register across a clock gate (r16). Release 1.1 leaves
  that path as it is.
- Release 1.2, clock arrival (r23): the tree of the 1.2 netlist, built anew
  with 708 buffers (808 in 1.1), reaches the port registers of the clk
  interfaces 6.7 to 22.1 ps later at SS and 1.6 to 12.3 ps later at FF, over
  the 10 ps limit on 19 of 40 figures. A buffer at the root brought an
  earlier 1.2 tree within 7.7 ps, but it can only add delay (r22). Listed
  in `tb/pending`; a modem tree must be balanced to 1.2's arrival
  (ITRIA-CE integration notes, section 12).
- Release 1.2, views (r23): 4,828 of the 7,536 boundary arcs at SS moved by
  more than 10 ps against 1.1's, the largest on the estimate outputs at
  the top of the load tables (up to 582 ps), which follow the routes of
  wires of up to 110 um from their buffers to the east pins. Three layouts
  were tried (r22). Listed in `tb/pending`; the LEF equals 1.1's.
- Release 1.2, hold at FF is +2.6 ps (1.1: +8.7 ps), less than the 4 to
  6 ps by which flat timing at a top can find a block's hold worse.
- Release 1.2, limits of its own checks: the four mutant survivors of its
  draw (12, 14, 19 and 30, r23) got no new test, since none changed a port
  in any of the 18 runs and none can (the bound for 19 is argued, not
  proved); no directed run pushes
  and pops the descriptor queue in one cycle; a term dropped from a
  register bank gate makes the proof end without an answer (exit 2, which
  fails) rather than with a counterexample; the proof takes each memory
  gate out and compares its enable with the 1.1 macro's chip enable, which
  rests on the memory model's holding its output on an edge with ce low.
  An earlier note said that the floorplan repair of 1.2 left 7,245 xp
  cells in its layout. The released 1.2 layout has none from that repair,
  which found no setup failure at 813.8 ps; its 1,319 xp cells are the HB
  hold cells that its tree step frees (r26).
- Release 1.3, hold buffers (r26): 3,290 in the final netlist (1.2:
  2,653), 45% of them on the input port paths of the LLR bus, the pilots
  and APB. Their cause is the port budgets, which count from the mean clock
  arrival with a minimum delay of 0, and the 5% derate on both clock paths
  below the root. Clocking the input port registers one tree level earlier
  moved 412 of them onto the register copies behind those ports and added
  117 in all, so it was taken back.
- Release 1.3, limits of its own checks: survivors 12 and 14 of its mutant
  draw are caught by checkers on the internal signals that they change,
  not at the ports, and survivor 19 only on a solver driven alone in an
  order that the block never produces (the bound that keeps it from the
  ports is argued and measured, not proved); the transfer trace check
  measures a last estimate's lateness in absolute clock edges, so a
  design change that shifts the locked testbench's timing fails it even
  where the plan allows it.
- Release 1.4, own path classes (r30): in the shift mode the own class
  timer and the sign-off timing disagree on the worst hold path at FF,
  both ways: +5.6 ps (`scan_in[6]` to an operand register of the energy
  detector) against +8.1 ps on layout b, the release, and +14.0 ps against
  +11.9 ps on layout a; in the functional mode they agree. The cause is
  not found. The sign-off figure is the one that the 6 ps target is judged
  by, and the own figure of layout b is 0.4 ps under it.
- Release 1.4, flow: with an estimate channel of 11.0 um the tree stage
  stopped in the scan order walk, on a flop of a clock net that the walk
  had not reached (r29). The 13.0 um channel of the release does not meet
  it, and the walk was not mended.
- Release 1.4, starting utilisation: 62.9% against the 52% of the
  requirements, a miss listed in `tb/pending`. An outline of ten M8
  pitches (162.0 um) at the aspect of 1.0 is at most 112.0 um wide, and
  its 17,488 um2 core takes the 11,006.7 um2 of cells and macros of the
  1.2 synthesis at 62.9%; 52% needs a core of 21,167 um2, the size of the
  1.2 core. The 1.4 floorplan check holds the derived 62.9% within 3%, so
  no script fails on this miss.
- Release 1.4 keeps the input port hold cells of 1.2's budgets (1,229 of
  its 2,429 hold cells, r30), whose cause is given for 1.3 above (r26).
- The sign-off equivalence and rtl checks compare functional mode only
  (scan held off). The scan chains of 1.1, the flag included, are checked
  by the own shift check on the final netlist.

## Building

The flow needs the installed tools listed in `tools/README.rst`, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator and OpenSTA.

| Command | What it does |
|---|---|
| `make ci` | the test command: the table check, the testbenches of 1.0 to 1.2 alone and that of 1.3 at 739.8 ps alone; on 1.4 the testbench with coverage and mutants, pilot buffer port check, flow to placement, equivalence of that netlist, early sign-off, floorplan, scan and reset checks |
| `make place`, `make finish` | the flow to placement, or on through routing, extraction and the ECO stage to GDS, netlist and SPEF in `build/itria_ce/final` |
| `make eco` | the ECO stage alone: repairs what fails at the sign-off parasitics and applies the edits in `eco/edits.txt` |
| `make views`, `make handoff-views` | LEF abstract and Liberty views at SS, TT and FF in `build/itria_ce/views`, and copied into `views/` |
| `make signoff` | everything from a clean checkout to GDS, the five releases built side by side in four flows (`RELEASE_THREADS` each, 1.1 after 1.0), the sign-off command on each and every own check; `SIGNOFF_FLAGS=--record` or `--release` go to the sign-off command, and `SIGNOFF_FLAGS_1_1` to `SIGNOFF_FLAGS_1_4` to its runs on 1.1 to 1.4 |
| `make signoff-1.4` | the five releases built side by side, 1.0 to 1.3 checked as rebuilt byte for byte against `releases.sha256`, then the sign-off command on 1.4 and every own check of 1.4 |
| `make units-picture` | the unit picture above, from the routed DEF |
| `make finish-1.1`, `make handoff-views-1.1` | release 1.1: the patched copies, the reference synthesis, the ECO on the final database of 1.0, and its GDS, netlist, SPEF, chain list and views |
| `make check-function-1.1` | the testbench of 1.1, with coverage and mutants (`MUTANTS=1`), on the patched copies |
| `make eco-count-1.1`, `make report-eco-paths-1.1`, `make compare-views-1.1` | the spares and taps of the 1.1 edits, the worst paths through the new logic, and the Liberty arcs of 1.1 against 1.0 |
| `make finish-1.2`, `make handoff-views-1.2` | release 1.2: the patched copies and the whole flow in `build/itria_ce_1_2`, with its views |
| `make check-function-1.2`, `make check-trace-1.2`, `make check-proof-1.2` | the 1.1 testbench on the 1.2 RTL with coverage and mutants, the port traces of the 1.1 and 1.2 RTL, and the proof of 1.2 against 1.1; the `-fault` targets show the last two failing on bad gates |
| `make check-arrival-1.2`, `make compare-views-1.2`, `make compare-lef-1.2` | clock arrival at the port registers, the Liberty arcs and the LEF, each against 1.1 |
| `make power-table-1.2`, `make power-idle-1.2` | the power by unit and class from the sign-off power check, and the power of the configuration window alone |
| `make finish-1.3`, `make handoff-views-1.3` | release 1.3: the patched copies and the whole flow at 739.8 ps in `build/itria_ce_1_3`, with its views |
| `make check-function-1.3`, `make check-trace-1.3`, `make check-survivors-1.3` | the testbench at 739.8 ps with coverage and mutants, the transfer traces of the 1.2 and 1.3 RTL (with `-fault`), and the runs of the mutant survivors |
| `make path-classes-1.2`, `make path-classes-1.3`, `make hold-classes-1.3`, `make compare-lef-1.3`, `make power-table-1.3`, `make arrival-1.3` | the 1.2 block at 739.8 ps and the 1.3 block by path class, hold buffers by class, the LEF against 1.2, the power table and the port register clocks |
| `make finish-1.4`, `make handoff-views-1.4` | release 1.4: the patched copies of 1.2 and the whole flow in the 162.0 um outline in `build/itria_ce_1_4`, with its views in `views/1.4/` |
| `make grt-1.4`, `make grt-pictures-1.4` | the 1.4 flow to global route with its timing estimate, and the layout and congestion pictures to judge it before detailed routing |
| `make check-function-1.4`, `make check-floorplan-1.4`, `make check-feeds-1.4`, `make check-abutment-1.4`, `make check-pair-1.4` | the 1.2 testbench on the 1.4 build, the floorplan check of the 162.0 um outline, which holds the derived 62.9% in place of 52% (its fault is the sign-off configuration's `outline_of_1_2`), the feed points, abutment and pair timing at the 162.0 um pitch; the other `check-*-1.4` targets are those of 1.2 |
| `make signoff-run-1.4`, `make path-classes-1.4`, `make hold-classes-1.4`, `make power-table-1.4`, `make area-origin-1.4`, `make arrival-1.4` | the sign-off command on 1.4, its paths and hold cells by class, the power table, the cell area by origin against 1.2, and the port register clocks |
| `make units-picture-1.4` | the unit picture of the routed 1.4 layout |

`.ci/run` installs what a fresh machine lacks and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL, reference model and memory models, testbench |
| `constraints/`, `flow/`, `tools/` | constraints by release and mode, layout scripts, tool command lines |
| `eco/` | netlist edits on the spare cells for the ECO stage, and the RTL and testbench patches and edits of release 1.1 in `eco/1.1/` |
| `revision/1.2/`, `revision/1.3/` | the RTL patches of releases 1.2 and 1.3, their testbenches of directed runs and their design descriptions |
| `views/` | LEF abstract and Liberty views at SS, TT and FF, as handed off, and those of 1.1 to 1.4 in `views/1.1/` to `views/1.4/` |
| `signoff/` | sign-off configurations of 1.0 to 1.4 and of the idle power window, feed points of the 178.2 um and 162.0 um outlines, locked limits |
| `tests/` | own checks: floorplan and spares, scan shift, reset, pilot buffer port, clock tree, abutment, pair timing, port and transfer traces, proof of 1.2, mutant survivors of 1.3, and the faults that each must catch |
| `runs/` | run table and records |

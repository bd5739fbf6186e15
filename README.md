# ITRIA-CE

ITRIA-CE detects the DMRS ports in use and estimates the channel of every
active port for one NR downlink component carrier of up to 273 PRBs at
30 kHz spacing, on four receive antennas. It is an arrayable ASAP7 hard
macro of 123.12 x 178.2 um clocked at 1228.8 MHz, with nine SRAM macros,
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
layout itself is in `doc/layout.png`.

## Status

The RTL is frozen at commit eeb1e3e (ten lanes). The layout carries 456
spare cells in 38 clusters, its scan chains are ordered by clock tree leaf,
and the flow ends in an ECO stage on the routed database
(`doc/floorplan.rst`, section 9). The LEF abstract and the Liberty views
at SS, TT and FF are kept in `views/`, and those of release 1.1 in
`views/1.1/`.

The releases are listed below. Neither is signed off: both end on the
mutant draw over all modules alone, which catches 25 of 30 against a bar
of 26.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 8211be1 | r18 | SIGNOFF FAIL, on the mutant draw alone (25 of 30, bar 26) | first release |
| 1.1 | 38b08da | r20 | SIGNOFF FAIL, on the mutant draw alone (25 of 30, bar 26) | STATUS.PEAK, a sticky flag of a pilot value of at least 1024 or at most -1025, made in metal only on 27 spare cells; a STATUS write now ends without error |

Release 1.1 (`doc/specification.rst`, section 6.1) keeps the RTL and the
build of 1.0 and adds its own RTL and testbench patches (`eco/1.1/`), a
hand-written edit list on the spare cells of the 1.0 netlist, an ECO
stage that applies it to the final database of 1.0 and routes only the
touched nets, and its own sign-off configuration
(`signoff/itria_ce_1_1.toml`), whose [frozen] table keeps the ports, pins,
pin order, outline, base layers and clock tree of 1.0 and allows no cell
added, removed, moved or resized. What changed for the chip team is in
`doc/integration.rst`, section 11.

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
release allows nothing open.

The sign-off of 1.1 (run r19, `--record` on commit 1f51982, after a build
from empty that rebuilt 1.0 and its views byte for byte) passed 30 checks,
frozen, equivalence, rtl, timing in both modes, gate-level simulation and
the goals of no cell added, removed, moved or resized among them, and
ended **SIGNOFF OPEN** on the same mutant draw. Every own check of 1.1
passed (`runs/r19_release_1_1_eco.rst`).

**Release 1.1 is commit 38b08da, and it is not signed off.** Its release
run (r20, `make signoff THREADS=8 SIGNOFF_FLAGS_1_1=--release` from a
fresh clone, 110 minutes) rebuilt both layouts byte for byte and ran both
configurations and every own check. On 1.1, 31 checks passed, frozen,
equivalence, rtl, timing in both modes, goals and the record of r19 among
them, and the mutant draw failed under the release bars. On 1.0 it ended
SIGNOFF OPEN with the record of r17 passing (`runs/r20_release_1_1.rst`).
The later commits add the ECO picture and the records of r20.

Figures through the memories rest on the typical-only SRAM models and are
estimates. The figures of 1.0 come from run r17 on commit cefb744, the
same layout as the release run r18, and those of 1.1 from run r19.

| Target | Limit | 1.0 (r17) | 1.1 (r19) |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 813.8 ps | +23.6 ps | +23.6 ps |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +8.7 ps | +8.7 ps |
| New logic of 1.1, setup at SS and hold at FF | slack >= 0 | | +195.8 ps, +16.3 ps |
| Shift mode at 100 MHz, setup and hold | slack >= 0 | +272.3 ps, +8.7 ps | +195.8 ps (flag D), +8.7 ps |
| Clock insertion at SS | <= 350 ps (target 300) | 239 ps (own check), 223 ps mean (sign-off) | 239 ps (own check), 223 ps mean (sign-off) |
| Clock skew at SS | <= 80 ps (target 50) | 30 ps (own check), 19 ps (sign-off) | 30 ps (own check) |
| Full-band symbol | <= 20,000 cycles (specified 17,208) | 17,206 cycles (14.0 us) | 17,206 cycles |
| SLVT share | <= 32% of cells | 8.7% | 8.7% |
| Static IR drop per rail | <= 3% (block design target 2%) | 0.88% VDD, 0.87% VSS | 0.88% VDD, 0.87% VSS |
| Die area | goal <= 21,940 um2 | 21,940 um2 (123.12 x 178.2 um) | 21,940 um2, the same outline |
| Cells added, removed, moved, resized against 1.0 | 0 each | | 0, 0, 0, 0 (30 cells rewired, 65 nets rerouted) |
| Router and deck DRC, LVS | 0 | 0, pass | 0, pass |
| LLR pins abut, south matches north | every pin | 265 of 265 | 265 of 265 |
| Pair boundary timing, views against routed netlists | within 10 ps | 3.3 ps worst | 3.3 ps worst (scan_in[3], hold at SS) |
| Coverage, lines and branches | >= 90% | 99.8%, 99.0% | 99.8%, 99.0% |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | **25 of 30** (open), 20 of 20 | **25 of 30** (open), 20 of 20 |
| Spare cells | about 1% of placed cells | 456 in 38 clusters | 429 free, 27 used in clusters 00 to 05 |
| Cells | planned 48,000 placed | 41,477 synthesised, 49,734 final | 41,212 synthesised (reference only), 49,734 final |
| Power at full clock, TT, workload | | 72.2 mW as reported, 49.2 mW with the memories counted once (estimate) | 72.1 mW as reported (estimate) |

Open:

- Mutants over all modules: 25 of 30 caught, one under the bar, in both
  releases. Four survivors stop at the sign-off command's fixed proof
  limits (20 s of CPU for the output proof, 16 s for the set-aside
  analysis, the same at patience 3 and 30), and no output differs in any
  cycle of the twelve runs with any of the five (r14). The fifth
  (`sh_noise` loaded when no symbol fires) changes state only from a start
  without reset with NPRB at 0, a value the register refuses. The row in
  `tb/pending` starts with `tool:` and gives each cause. It was tried again
  on sign-off command 1.6d in r19, with the same five survivors at the
  same limits.
- The same draw over all modules of 1.1 (the patched RTL) catches the
  same 25 of 30 with the same survivors, none of them in the peak flag, and
  stands as a `tool:` row of its own in `tb/pending`. Six mutants made by
  hand in the new logic were each caught by the 1.1 testbench (r19).
- Limits of the 1.1 checks (r19): the testbench checks that expect PEAK
  at 0 cannot fail on the 1.0 RTL, which reads bit 1 as 0; a peak beat on
  the edge where rst_n falls and presetn in the setup phase of a clear are
  not driven; the four-state reset check runs on the patched RTL, not on
  the 1.1 netlist; and the own report of the paths through the new logic
  finds no pclk path to the flag in shift mode, where the sign-off timing
  gives +195.8 ps, so the sign-off figure is used.
- The sign-off power figure counts each memory twice, in its Liberty view
  and in the statement of work's figure that the locked limits add
  (`doc/integration.rst`, section 7).
- Hold at FF has 8.7 ps of slack, 0.1 ps under r11, on a shift hop into
  ingest's Gold register across a clock gate (r16). Release 1.1 leaves
  that path as it is.
- The sign-off equivalence and rtl checks compare functional mode only
  (scan held off). The scan chains of 1.1, the flag included, are checked
  by the own shift check on the final netlist.

## Building

The flow needs the installed tools listed in `tools/README.rst`, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator and OpenSTA.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches of 1.0 and 1.1 with coverage and mutants, pilot buffer port check, flow to placement, equivalence, early sign-off, floorplan, scan and reset checks |
| `make place`, `make finish` | the flow to placement, or on through routing, extraction and the ECO stage to GDS, netlist and SPEF in `build/itria_ce/final` |
| `make eco` | the ECO stage alone: repairs what fails at the sign-off parasitics and applies the edits in `eco/edits.txt` |
| `make views`, `make handoff-views` | LEF abstract and Liberty views at SS, TT and FF in `build/itria_ce/views`, and copied into `views/` |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command on both releases and every own check; `SIGNOFF_FLAGS=--record` or `--release` go to the sign-off command, and `SIGNOFF_FLAGS_1_1` to its run on 1.1 |
| `make units-picture` | the unit picture above, from the routed DEF |
| `make finish-1.1`, `make handoff-views-1.1` | release 1.1: the patched copies, the reference synthesis, the ECO on the final database of 1.0, and its GDS, netlist, SPEF, chain list and views |
| `make check-function-1.1` | the testbench of 1.1, with coverage and mutants (`MUTANTS=1`), on the patched copies |
| `make eco-count-1.1`, `make report-eco-paths-1.1`, `make compare-views-1.1` | the spares and taps of the 1.1 edits, the worst paths through the new logic, and the Liberty arcs of 1.1 against 1.0 |

`.ci/run` installs what a fresh machine lacks and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL, reference model and memory models, testbench |
| `constraints/`, `flow/`, `tools/` | constraints by mode, layout scripts, tool command lines |
| `eco/` | netlist edits on the spare cells for the ECO stage, and the RTL and testbench patches and edits of release 1.1 in `eco/1.1/` |
| `views/` | LEF abstract and Liberty views at SS, TT and FF, as handed off, and those of 1.1 in `views/1.1/` |
| `signoff/` | sign-off configurations of 1.0 and 1.1, locked limits, pending items |
| `tests/` | own checks: floorplan and spares, scan shift, reset, pilot buffer port, clock tree, abutment, pair timing, and the faults that each must catch |
| `runs/` | run table and records |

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
at SS, TT and FF are kept in `views/`.

`make signoff` from a fresh clone of commit cefb744 with an empty build
(run r17, 69 minutes on 8 threads) rebuilt the layout of r16 byte for
byte, passed all nine of its steps and ended **SIGNOFF OPEN**: 29 checks
pass, the die-area goal is met, and the one open item is the mutant draw
over all modules, which catches 25 of 30 against a bar of 26
(`tb/pending`). The block is therefore **not signed off**. Every own check
passes. The figures below come from that run and its layout, recorded in
`runs/signoff.csv`.

**Release 1.0 is commit 8211be1 (tag v1.0), and it is not signed off.**
Its release run (r18, `make signoff SIGNOFF_FLAGS=--release` from a fresh
clone) rebuilt the same layout and ended SIGNOFF FAIL: 30 checks pass, the
record check finds the figures of r17, and the mutant draw (25 of 30, bar
26) fails, since a release allows nothing open. The open items below
stay with 1.0.

Figures through the memories rest on the typical-only SRAM models and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 813.8 ps | +23.6 ps | r17 |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.7 ps (FF), +27.1 ps (SS) | r17 |
| Shift mode at 100 MHz, setup and hold | slack >= 0 | +272.3 ps setup, +8.7 ps hold | r17 |
| Clock insertion at SS | <= 350 ps (target 300) | 239 ps (own check), 223 ps mean (sign-off) | r17 |
| Clock skew at SS | <= 80 ps (target 50) | 30 ps (own check), 19 ps (sign-off) | r17 |
| Full-band symbol | <= 20,000 cycles (specified 17,208) | 17,206 cycles (14.0 us) | bench workload |
| SLVT share | <= 32% of cells | 8.7% | r17 |
| Static IR drop per rail | <= 3% (block design target 2%) | 0.88% VDD, 0.87% VSS, fed at the 121 and 132 M8 crossings | r17 |
| Die area | goal <= 21,940 um2 | 21,940 um2 (123.12 x 178.2 um, core aspect 1.45) | r17 |
| Router and deck DRC, LVS | 0 | 0, pass | r17 |
| LLR pins abut, south matches north | every pin | 265 of 265, on the LEF in `views/` | r17 |
| Pair boundary timing, views against routed netlists | within 10 ps | 3.3 ps worst (scan_in[3], hold at SS), APB within 0.5 ps | r17 |
| Coverage, lines and branches | >= 90% | 99.8%, 99.0% | r17 |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | **25 of 30** (open), 20 of 20 | r17 |
| Spare cells | about 1% of placed cells | 456 in 38 clusters (1.00% of 45,644) | r17 |
| Cells | planned 48,000 placed | 41,477 synthesised, 45,644 placed (46,176 with spares), 49,734 final | r16, r17 |
| Power at full clock, TT, workload | | 72.2 mW as reported, 49.2 mW with the memories counted once (estimate) | r17 |

Open:

- Mutants over all modules: 25 of 30 caught, one under the bar. Four
  survivors stop at the sign-off command's fixed proof limits (20 s and
  16 s of CPU, the same at patience 3 and 30), and no output differs in
  any cycle of the twelve runs with any of the five (r14). The fifth
  (`sh_noise` loaded when no symbol fires) changes state only from a start
  without reset with NPRB at 0, a value the register refuses. The row in
  `tb/pending` starts with `tool:` and gives each cause.
- The sign-off power figure counts each memory twice, in its Liberty view
  and in the statement of work's figure that the locked limits add
  (`doc/integration.rst`, section 7).
- Hold at FF has 8.7 ps of slack, 0.1 ps under r11, on a shift hop into
  ingest's Gold register across a clock gate (r16).
- The sign-off equivalence and rtl checks compare functional mode only
  (scan held off).

## Building

The flow needs the installed tools listed in `tools/README.rst`, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator and OpenSTA.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants, pilot buffer port check, flow to placement, equivalence, early sign-off, floorplan, scan and reset checks |
| `make place`, `make finish` | the flow to placement, or on through routing, extraction and the ECO stage to GDS, netlist and SPEF in `build/itria_ce/final` |
| `make eco` | the ECO stage alone: repairs what fails at the sign-off parasitics and applies the edits in `eco/edits.txt` |
| `make views`, `make handoff-views` | LEF abstract and Liberty views at SS, TT and FF in `build/itria_ce/views`, and copied into `views/` |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and every own check; `SIGNOFF_FLAGS=--record` or `--release` go to the sign-off command |
| `make units-picture` | the unit picture above, from the routed DEF |

`.ci/run` installs what a fresh machine lacks and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL, reference model and memory models, testbench |
| `constraints/`, `flow/`, `tools/` | constraints by mode, layout scripts, tool command lines |
| `eco/` | netlist edits on the spare cells for the ECO stage |
| `views/` | LEF abstract and Liberty views at SS, TT and FF, as handed off |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | own checks: floorplan and spares, scan shift, reset, pilot buffer port, clock tree, abutment, pair timing, and the faults that each must catch |
| `runs/` | run table and records |

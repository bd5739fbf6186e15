# ITRIA-CE

ITRIA-CE detects the DMRS ports in use and estimates the channel of every
active port for one NR downlink component carrier of up to 273 PRBs at
30 kHz spacing, on four receive antennas. It is an arrayable ASAP7 hard
macro clocked at 1228.8 MHz, with nine SRAM macros, eight complex-by-real
MAC lanes and a 265-bit LLR bus that passes north to south through it in
two register stages. The modem places four instances in a column.

<img src="doc/layout.png" alt="Routed layout of itria_ce" width="300">

The routed block (108.432 x 162.0 um): pilot buffers and the LLR band on
the west, the coefficient table in the middle, the estimate buffers on the
east.

## Status

The block is signed off: `make signoff` from a clean checkout of commit
7ff8b7b gave SIGNOFF PASS and every own check passed (run r08 in
`runs/`). The figures in the table come from that layout, which is byte
for byte the one of runs r03 to r08. Figures through the memories rest on
the typical-only SRAM models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 813.8 ps | +17.6 ps | r04 |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.3 ps (FF), +21.6 ps (SS) | r04 |
| Shift mode at 100 MHz, setup and hold | slack >= 0 | +276.9 ps setup, +8.3 ps hold | r04 |
| Clock insertion at SS | <= 350 ps (target 300) | 204 ps (own check), 192 ps mean (sign-off) | r03, r04 |
| Clock skew at SS | <= 80 ps (target 50) | 26 ps (own check), 12 ps (sign-off) | r03, r04 |
| Full-band symbol | <= 20,000 cycles | 19,656 cycles (16.0 us) | bench workload |
| SLVT share | <= 32% of cells | 8.4% | r03 |
| Static IR drop per rail | <= 3% (block design target 2%) | 0.90% fed at the 100 M8 crossings per net | r07, r08 |
| Outline, aspect about 1.5 at 52% | | 108.432 x 162.0 um, 52.4% at floorplan, 59.8% final | r01, r04 |
| Pin edges and layers, routing on M1 to M7 | | pass (floorplan check, sign-off routing) | r04 |
| Router and deck DRC, LVS | 0 | 0, pass | r04 |
| LLR pins abut, south matches north | every pin | 265 of 265 | r06 |
| Pair boundary timing, views against routed netlists | within 10 ps | 6.5 ps worst (SS, TT, FF) | r06 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% | bench |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | bench |
| Cells | planned 48,000 placed | 26,657 synthesised, 33,710 placed (size corrected, r01) | r08 |

Open:

- The RTL is not frozen yet; the outline proposed for the freeze is the one
  in use (die 108.432 x 162.0 um, 52.3% starting utilisation of the last
  synthesis).
- Hold at FF has 8.3 ps of slack, the thinnest margin of the block.

## Building

The flow needs the installed tools listed in `tools/README.rst`, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator and OpenSTA.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench with mutants, flow to placement, equivalence, early sign-off, floorplan, scan and reset checks |
| `make place`, `make finish` | the flow to placement, or on to the routed database, GDS, netlist and SPEF in `build/itria_ce/final` |
| `make views` | LEF abstract and Liberty views at SS, TT and FF in `build/itria_ce/views` |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command, and every own check |

`.ci/run` installs what a fresh machine lacks and runs `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL, reference model and memory models, testbench |
| `constraints/`, `flow/`, `tools/` | constraints by mode, layout scripts, tool command lines |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | own checks: floorplan, scan shift, reset, clock tree, abutment, pair timing |
| `runs/` | run table and records |

# ITRIA-CE

ITRIA-CE detects the DMRS ports in use and estimates the channel of every
active port for one NR downlink component carrier of up to 273 PRBs at
30 kHz spacing, on four receive antennas. It is an arrayable ASAP7 hard
macro clocked at 1228.8 MHz, with nine SRAM macros, ten complex-by-real
MAC lanes in five slots and a 265-bit LLR bus that passes north to south
through it in two register stages. The modem places four instances in a
column.

<img src="doc/layout.png" alt="Routed layout of itria_ce" width="300">

The routed block (123.12 x 178.2 um): pilot buffers and the LLR band on
the west, the coefficient table in the middle with the five lane slots
around it, the estimate buffers on the east.

## Status

The RTL is frozen at commit eeb1e3e (ten lanes). The layout is routed, has
GDS and hand-off views, and the whole sign-off run r12 ends SIGNOFF OPEN:
28 checks pass and one is open. The mutant draw over all modules catches
25 of 30 against a bar of 26, so the block is **not signed off**. The five
survivors change no port behaviour (listed in `tb/pending`). Every own
check passes. `make signoff` from a clean checkout (r13) rebuilt the same
layout and figures; its faults check needed the placed files built first,
which commit 59e8e74 does, after which the faults passed 8 of 8. The
figures below come from the layout of commit 7339a18 and runs r10 to r13 in
`runs/`; the flow rebuilds that layout byte for byte.
Figures through the memories rest on the typical-only SRAM models and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 813.8 ps | +19.8 ps | r11 |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +8.8 ps (FF), +15.8 ps (SS) | r11 |
| Shift mode at 100 MHz, setup and hold | slack >= 0 | +277.3 ps setup, +8.8 ps hold | r12 |
| Clock insertion at SS | <= 350 ps (target 300) | 245 ps (own check), 224 ps mean (sign-off) | r11 |
| Clock skew at SS | <= 80 ps (target 50) | 37 ps (own check), 27 ps (sign-off) | r11 |
| Full-band symbol | <= 20,000 cycles (specified 17,208) | 17,206 cycles (14.0 us) | bench workload |
| SLVT share | <= 32% of cells | 9.3% | r11 |
| Static IR drop per rail | <= 3% (block design target 2%) | 0.88% VDD, 0.87% VSS, fed at the 121 and 132 M8 crossings | r11 |
| Outline, aspect about 1.5 at 52% | | 123.12 x 178.2 um (core aspect 1.45), 53.0% at floorplan, 61.1% final | r09, r11 |
| Pin edges and layers, routing on M1 to M7 | | pass (floorplan check, sign-off routing) | r11 |
| Router and deck DRC, LVS | 0 | 0, pass | r11 |
| LLR pins abut, south matches north | every pin | 265 of 265 | r11 |
| Pair boundary timing, views against routed netlists | within 10 ps | 9.9 ps worst (hold at SS on apb_penable), 8.5 ps on the scan inputs, 1.5 ps or less on the LLR, pilot and estimate ports | r11 |
| Coverage, lines and branches | >= 90% | 99.8%, 99.0% | bench |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | **25 of 30** (open), 20 of 20 | bench |
| Cells | planned 48,000 placed | 41,486 synthesised, 45,644 placed, 52,116 final (size corrected, r09, r10) | r10 |

Open:

- Mutants over all modules: 25 of 30 caught, one under the bar. The five
  survivors are a reset value that the first slot allocation replaces, two
  that only reload the coefficient read register in cycles nobody samples,
  the solve start's wait for the last pilot word, which detection already
  covers (it ends at least 26 cycles after that write), and a load of the
  noise setting in a cycle in which its input cannot change
  (`tb/pending`).
- The pair comparison passes by 0.1 ps on the APB inputs (hold at SS), so
  the pclk side of the views is the first place to look if it moves.
- Hold at FF has 8.8 ps of slack, in the stream readers' landing buffers.
- The sign-off equivalence and rtl checks compare functional mode only
  (scan held off).

## Building

The flow needs the installed tools listed in `tools/README.rst`, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator and OpenSTA.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants, pilot buffer port check, flow to placement, equivalence, early sign-off, floorplan, scan and reset checks |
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
| `tests/` | own checks: floorplan, scan shift, reset, pilot buffer port, clock tree, abutment, pair timing, and the faults that each must catch |
| `runs/` | run table and records |

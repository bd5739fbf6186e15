# ----------------------------------------------------------------------------
# itria_ce_1_1.toml : sign-off configuration of release 1.1
# ----------------------------------------------------------------------------
include  = ["signoff/itria_ce.limits.toml", "signoff/itria_ce.feeds.toml"]
name     = "itria_ce-1.1"
design   = "eco/1.1/design.json"
patience = 3

# The patched RTL and testbench are copies under build/itria_ce_1_1/source,
# and the reference netlist is the synthesis of that RTL.
[vars]
layout = "build/itria_ce_1_1/final"

[files]
synth = "build/itria_ce_1_1/synth/itria_ce.v"
def   = "$layout/itria_ce.def"
gds   = "$layout/itria_ce.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/itria_ce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/itria_ce_shift.sdc"]

# Memories
[[macro]]
name  = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "reset pins, each taken into its domain by a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.u_bridge.req", "u_seq.ack", "u_seq.fence", "u_seq.u_bridge.core_down"]
reason = "four-phase APB handshake and the core-reset fence, each a level held until seen across"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.u_bridge.req_addr", "u_seq.u_bridge.req_wdata", "u_seq.u_bridge.req_write"]
reason = "request fields held in pclk while the request is high, taken in clk after its synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.ack_rdata", "u_seq.ack_error"]
reason = "acknowledge fields held in clk while the acknowledge is high, taken in pclk after its synchroniser"

# Metal-only change of the 1.0 layout
[frozen]
start  = "build/itria_ce/final/itria_ce.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 1.1 rewires spare cells and ties of the 1.0 layout on M1 to M7 and their vias"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Committed hand-off views
[[rebuilt]]
committed = "views/1.1/itria_ce.lef"
built     = "build/itria_ce_1_1/views/itria_ce.lef"

[[rebuilt]]
committed = "views/1.1/itria_ce_*.lib"
built     = "build/itria_ce_1_1/views/itria_ce_*.lib"

# Own checks of 1.1
[[fault]]
name    = "flag_left_out_of_chain_list"
build   = "cp build/itria_ce/flow/results/asap7/itria_ce/base/scan_chains_final.txt build/itria_ce_1_1/final/scan_chains.txt"
command = "make check-scan-1.1 THREADS=4"
says    = "11 of 12 chains passed"
needs   = [
    "build/itria_ce/synth/itria_ce.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/1_2_yosys.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/2_floorplan.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/base/3_place.odb",
    "build/itria_ce/place.def",
    "build/itria_ce/place.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/4_cts.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/base/5_route.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/base/6_final.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/base/6_final.def",
    "build/itria_ce/flow/results/asap7/itria_ce/base/6_final.gds",
    "build/itria_ce/flow/results/asap7/itria_ce/base/6_final.spef",
    "build/itria_ce/flow/results/asap7/itria_ce/base/6_final.v",
    "build/itria_ce/eco/SS.spef",
    "build/itria_ce/eco/FF.spef",
    "build/itria_ce/flow/results/asap7/itria_ce/eco/6_1_fill.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/eco/6_final.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/eco/6_final.def",
    "build/itria_ce/flow/results/asap7/itria_ce/eco/6_final.gds",
    "build/itria_ce/flow/results/asap7/itria_ce/eco/6_final.spef",
    "build/itria_ce/flow/results/asap7/itria_ce/eco/6_final.v",
    "build/itria_ce/flow/results/asap7/itria_ce/eco_1_1/6_1_fill.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/eco_1_1/6_final.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/eco_1_1/6_final.def",
    "build/itria_ce/flow/results/asap7/itria_ce/eco_1_1/6_final.gds",
    "build/itria_ce/flow/results/asap7/itria_ce/eco_1_1/6_final.spef",
    "build/itria_ce/flow/results/asap7/itria_ce/eco_1_1/6_final.v",
    "build/itria_ce/final/itria_ce.def",
    "build/itria_ce/final/itria_ce.gds",
    "build/itria_ce/final/itria_ce.spef",
    "build/itria_ce/final/itria_ce.v",
    "build/itria_ce/final.png",
    "build/itria_ce_1_1/final/itria_ce.def",
    "build/itria_ce_1_1/final/itria_ce.gds",
    "build/itria_ce_1_1/final/itria_ce.spef",
    "build/itria_ce_1_1/final/itria_ce.v",
    "build/itria_ce_1_1/final.png",
]

# Netlist structure
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[31]"]
reason = "no register has bit 31, so it always reads 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has bit 31"

# ----------------------------------------------------------------------------
# itria_ce_1_4.toml : sign-off configuration of release 1.4
# ----------------------------------------------------------------------------
include  = ["signoff/itria_ce_1_4.limits.toml", "signoff/itria_ce_1_4.feeds.toml"]
name     = "itria_ce-1.4"
design   = "revision/1.2/design.json"
patience = 3

# The RTL and testbench are those of 1.2, the patched copies under
# build/itria_ce_1_2/source. The layout is new, so there is no frozen start.
[vars]
layout = "build/itria_ce_1_4/final"

[files]
synth = "build/itria_ce_1_4/synth/itria_ce.v"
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

# Committed hand-off views
[[rebuilt]]
committed = "views/1.4/itria_ce.lef"
built     = "build/itria_ce_1_4/views/itria_ce.lef"

[[rebuilt]]
committed = "views/1.4/itria_ce_*.lib"
built     = "build/itria_ce_1_4/views/itria_ce_*.lib"

# Netlist structure
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[31]"]
reason = "no register has bit 31, so it always reads 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has bit 31"

# Own checks of 1.4
[[fault]]
name    = "outline_of_1_2"
build   = "sed -i 's/^set die_height .*/set die_height 178.2/' tests/floorplan/targets_1_4.tcl"
command = "make check-floorplan-1.4 THREADS=4"
says    = "die height 162.000 um, expected 178.200"

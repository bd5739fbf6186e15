# ----------------------------------------------------------------------------
# itria_ce_1_3.toml : sign-off configuration of release 1.3
# ----------------------------------------------------------------------------
include  = ["signoff/itria_ce_1_3.limits.toml", "signoff/itria_ce.feeds.toml"]
name     = "itria_ce-1.3"
design   = "revision/1.3/design.json"
patience = 3

# The patched RTL and testbench are copies under build/itria_ce_1_3/source.
# The layout is new, so there is no frozen start.
[vars]
layout = "build/itria_ce_1_3/final"

[files]
synth = "build/itria_ce_1_3/synth/itria_ce.v"
def   = "$layout/itria_ce.def"
gds   = "$layout/itria_ce.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/itria_ce_1_3_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/itria_ce_1_3_shift.sdc"]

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
committed = "views/1.3/itria_ce.lef"
built     = "build/itria_ce_1_3/views/itria_ce.lef"

[[rebuilt]]
committed = "views/1.3/itria_ce_*.lib"
built     = "build/itria_ce_1_3/views/itria_ce_*.lib"

# Netlist structure
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[31]"]
reason = "no register has bit 31, so it always reads 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has bit 31"

# Own checks of 1.3
[[fault]]
name    = "abstract_pin_layer_changed"
build   = "sed -i '0,/      LAYER M4 ;/s//      LAYER M6 ;/' views/1.3/itria_ce.lef"
command = "make compare-lef-1.3 THREADS=4"
says    = "apb_paddr[0]"

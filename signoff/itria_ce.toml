# ----------------------------------------------------------------------------
# itria_ce.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------
include = "signoff/itria_ce.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/itria_ce/synth/itria_ce.v"
def   = "build/itria_ce/final/itria_ce.def"
gds   = "build/itria_ce/final/itria_ce.gds"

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
reason = "reset pins, synchronised on both edges into each clock domain"

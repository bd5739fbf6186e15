# ----------------------------------------------------------------------------
# itria_ce_idle.toml : power while configured and waiting for pilots
# ----------------------------------------------------------------------------
include = ["signoff/itria_ce.limits.toml", "signoff/itria_ce.feeds.toml"]
name    = "itria_ce-idle"
design  = "$design"

# Release 1.1 by default. Release 1.2 is measured with
#   -D design=revision/1.2/design.json -D layout=build/itria_ce_1_2/final
#   -D synth=build/itria_ce_1_2/synth/itria_ce.v
[vars]
design = "eco/1.1/design.json"
layout = "build/itria_ce_1_1/final"
synth  = "build/itria_ce_1_1/synth/itria_ce.v"

[files]
synth = "$synth"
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

# Idle window of the workload run
#
# The window opens when rst_n is released (41.25 ns) and closes just before
# the clk edge at 10663.65 ns, where the first pilot beat is presented. That
# beat is taken at the next edge (cycle 13102). The 151 APB writes of the
# configuration and the coefficient load lie inside, and the LLR bus and the
# idle pilot data toggle as in the rest of the run. Release 1.2 keeps every
# port cycle of 1.1, so the same times apply to it.
[power]
workload = "test=workload"
from_ns  = 41.25
to_ns    = 10663.6

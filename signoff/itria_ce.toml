# ----------------------------------------------------------------------------
# itria_ce.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------
include = ["signoff/itria_ce.limits.toml", "signoff/itria_ce.feeds.toml"]
design  = "design.json"
patience = 3

# The ECO stage reads the parasitics of the routed layout before it, with
# -D layout=build/itria_ce/route.
[vars]
layout = "build/itria_ce/final"

[files]
synth = "build/itria_ce/synth/itria_ce.v"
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
committed = "views/itria_ce.lef"
built     = "build/itria_ce/views/itria_ce.lef"

[[rebuilt]]
committed = "views/itria_ce_*.lib"
built     = "build/itria_ce/views/itria_ce_*.lib"

# Netlist structure
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[31]"]
reason = "no register has bit 31, so it always reads 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has bit 31"

# Faults of the own checks
[[fault]]
name    = "pilot_ram_unmirrored"
build   = '''sed -i -E 's/^( +- u_pilot_ram\S+ fakeram7_128x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' build/itria_ce/place.def && grep -q 'fakeram7_128x64 + FIXED ( [0-9]* [0-9]* ) N ;' build/itria_ce/place.def'''
command = "make check-floorplan THREADS=4"
says    = "expected mirrored (MY) with pins east"
needs   = [
    "build/itria_ce/synth/itria_ce.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/1_2_yosys.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/2_floorplan.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/base/3_place.odb",
    "build/itria_ce/place.def",
    "build/itria_ce/place.v",
]

[[fault]]
name    = "spare_resized"
build   = '''sed -i -E 's/^( +- spare_[0-9]+_nand_0 )NAND2x1_/\1NAND2x2_/' build/itria_ce/place.def && grep -q 'spare_00_nand_0 NAND2x2' build/itria_ce/place.def'''
command = "make check-floorplan THREADS=4"
says    = "spare spare_00_nand_0 is a NAND2x2"
needs   = [
    "build/itria_ce/synth/itria_ce.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/1_2_yosys.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/2_floorplan.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/base/3_place.odb",
    "build/itria_ce/place.def",
    "build/itria_ce/place.v",
]

[[fault]]
name    = "scan_input_tied"
build   = "python3 tests/faults/tie_scan_input.py build/itria_ce/place.v build/itria_ce/flow/results/asap7/itria_ce/base/scan_chains.txt 3 1"
command = "make check-scan THREADS=4"
says    = "11 of 12 chains passed"
needs   = [
    "build/itria_ce/synth/itria_ce.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/1_2_yosys.v",
    "build/itria_ce/flow/results/asap7/itria_ce/base/2_floorplan.odb",
    "build/itria_ce/flow/results/asap7/itria_ce/base/3_place.odb",
    "build/itria_ce/place.def",
    "build/itria_ce/place.v",
]

[[fault]]
patch   = "tests/faults/pilot_read_next_slot.patch"
command = "make check-pilot-port THREADS=4"
says    = "solver reads pilot word"

[[fault]]
patch   = "tests/faults/pslverr_without_reset.patch"
command = "make check-reset THREADS=4"
says    = "apb_pslverr is unknown"

[[fault]]
name    = "clock_sink_off_tree"
build   = "python3 tests/faults/clock_pin_to_root.py build/itria_ce/final/itria_ce.def clk"
command = "make check-clock THREADS=4"
says    = "is over the limit of 80.0 ps"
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
    "build/itria_ce/final/itria_ce.def",
    "build/itria_ce/final/itria_ce.gds",
    "build/itria_ce/final/itria_ce.spef",
    "build/itria_ce/final/itria_ce.v",
    "build/itria_ce/final.png",
]

[[fault]]
name    = "slvt_everywhere"
build   = '''sed -i -E 's/^( +- \S+ \w+_ASAP7_75t)_L /\1_SL /' build/itria_ce/final/itria_ce.def && ! grep -q '_ASAP7_75t_L + ' build/itria_ce/final/itria_ce.def'''
command = "make check-clock THREADS=4"
says    = "is over the limit of 32.0%"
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
    "build/itria_ce/final/itria_ce.def",
    "build/itria_ce/final/itria_ce.gds",
    "build/itria_ce/final/itria_ce.spef",
    "build/itria_ce/final/itria_ce.v",
    "build/itria_ce/final.png",
]

[[fault]]
name    = "llr_pin_offset"
build   = '''perl -0pi -e 's/(PIN llr_out_data\[0\]\n.*?RECT\s+)([\d.]+)(\s+\S+\s+)([\d.]+)/$1 . ($2 + 0.144) . $3 . ($4 + 0.144)/se or die "no llr_out_data[0]\n"' views/itria_ce.lef'''
command = "make check-abutment THREADS=4"
says    = "llr_out_data[0] spans x"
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
    "build/itria_ce/final/itria_ce.def",
    "build/itria_ce/final/itria_ce.gds",
    "build/itria_ce/final/itria_ce.spef",
    "build/itria_ce/final/itria_ce.v",
    "build/itria_ce/final.png",
    "build/itria_ce/views/itria_ce_ss.lib",
    "build/itria_ce/views/itria_ce_tt.lib",
    "build/itria_ce/views/itria_ce_ff.lib",
    "build/itria_ce/pair/itria_pair.spef",
]

[[fault]]
name    = "late_view_setup"
build   = "python3 tests/faults/late_setup_arc.py views/itria_ce_ss.lib 'llr_in_data[0]' 30"
command = "make check-pair THREADS=4"
says    = "llr_in_data[0] setup slack"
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
    "build/itria_ce/final/itria_ce.def",
    "build/itria_ce/final/itria_ce.gds",
    "build/itria_ce/final/itria_ce.spef",
    "build/itria_ce/final/itria_ce.v",
    "build/itria_ce/final.png",
    "build/itria_ce/pair/itria_pair.spef",
]

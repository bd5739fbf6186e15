# ITRIA-CE release 1.4 limits: the 1.2 block in a 162.0 um high outline
# A complete set: the 1.4 configuration includes this file alone, since
# included limits add up and the die area goal differs from itria_ce's.
kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                  # M8 and M9 carry the chip's grid
top_supply_layer = "M7"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138                # 1228.8 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Functional port budgets by interface
[[timing.port]]
name = "llr_in_*"
modes = ["func"]
input_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "llr_out_*"
modes = ["func"]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pil_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Remaining ports, clocks included
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Macro power for the static IR analysis; power on the whole workload run
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0, fakeram7_128x64 = 2.0 }
workload = "test=workload"
from_ns = 0.0

# Full-band DMRS symbol, about 16 us
[[goal]]
figure = "bench_symbol_cycles"
max = 20000

# Outline of 1.4: 162.0 um high (ten M8 pitches), at most 112.0 um wide
[[goal]]
figure = "die_area_um2"
max = 18150

# Workload power at TT as reported, memory figures above included: the
# goal of 1.2
[[goal]]
figure = "power_mw"
max = 53.0

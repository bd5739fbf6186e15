# ITRIA-CE release 1.3 limits: the 1351.68 MHz speed grade of the 1.2 design
# A complete set: the 1.3 configuration includes this file alone, since
# included limits add up and the core clock period differs from itria_ce's.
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
period_ns = 0.7398                # 1351.68 MHz, eleven times 122.88 MHz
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

# Functional port budgets by interface: each keeps its share of the period
# (LLR bus half each side, pilots 45%, estimates 40%)
[[timing.port]]
name = "llr_in_*"
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "llr_out_*"
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pil_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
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
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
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

# Macro power: the statement of work's figures at 1228.8 MHz, scaled by the
# clock to 1351.68 MHz. Power on the whole workload run.
[power]
macro_mw = { fakeram_256x64 = 3.3, fakeram7_256x32 = 3.3, fakeram7_128x64 = 2.2 }
workload = "test=workload"
from_ns = 0.0

# Full-band DMRS symbol, in cycles as at 1228.8 MHz
[[goal]]
figure = "bench_symbol_cycles"
max = 20000

# The outline of 1.2: 123.12 x 178.2 um die
[[goal]]
figure = "die_area_um2"
max = 21940

# Workload power at TT as reported, memory figures above included: the 1.2
# goal scaled by the clock (58.3 mW) and 3% for the grade's added registers
[[goal]]
figure = "power_mw"
max = 60.0

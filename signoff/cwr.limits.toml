kind = "block"
kit = "asap7"
cells = 100000                       # size setting: twice the estimate of about 50,000 cells; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 3                      # per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR drop is judged at 4 mW per store bank and 2 mW per other macro
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_a"
modes = ["mode_a", "mode_b"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "clk_b"
modes = ["mode_a", "mode_b"]
period_ns = 1.33333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "dec_clk"
modes = ["mode_a", "mode_b"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "reg_clk"
modes = ["mode_a", "mode_b"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
# Mode B keeps mode A's fractions of the core period (1.5 times the delays)
[[timing.port]]
name = ["eq_ready"]
modes = ["mode_a"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["eq_ready"]
modes = ["mode_b"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["eq_*"]
modes = ["mode_a"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["eq_*"]
modes = ["mode_b"]
input_ns = [0.0, 0.534]

[[timing.port]]
name = ["map_*"]
modes = ["mode_a"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["map_*"]
modes = ["mode_b"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["dec_*"]
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port in shift mode, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads everywhere, and a floor for test ports in the functional modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_pct = [0, 40]
output_pct = [0, 40]

# GOALS
# Port-to-port, last input cell to first codeword cell on dec_data, worst over the runs
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# A full frame's drain in mode B, where the core sets the pace
[[goal]]
figure = "bench_frame_drain_cycles"
max = 4180

# The outline at 48% starting utilization: core 328.482 x 218.160 um in a 4.32 um margin
[[goal]]
figure = "die_area_um2"
max = 76500

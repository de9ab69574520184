# Lenticular-FRP 1 GHz grade: the specification's limits for the level frp with a 1.0 ns core clock (flat, ASAP7)
# Same block, outline, macros and targets as release 1.1. Port budgets keep their share of the cycle
# (0.8 times the 800 MHz figures), uncertainty, skew and insertion limits stay absolute, and the
# macro power estimates scale with the clock (1.25 times).

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis, the specification's estimates scaled to 1 GHz
[power.macro_mw]
fakeram7_64x256 = 1.875
fakeram_256x64 = 1.875
fakeram7_256x34 = 0.75
fakeregfile_64x64 = 0.75

# clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# port budgets in func, by interface
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.352]

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.552]
output_ns = [0.0, 0.552]

[[timing.port]]
name = ["snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["axi_phase", "rst_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# port budgets in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_retire_rate_pct"
min = 100

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 4

[[goal]]
figure = "bench_replay_latency_cycles"
max = 7

# the outline of release 1.0, which the core floorplan keeps
[[goal]]
figure = "die_area_um2"
max = 54800

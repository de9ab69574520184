# Lenticular-FRP: the specification's limits for the level frp_sp, the clock-gated block with spare cells (flat, ASAP7, 800 MHz)

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis, as the specification estimates it
[power.macro_mw]
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.5
fakeram7_256x34 = 0.6
fakeregfile_64x64 = 0.6

# clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.5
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
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["axi_phase", "rst_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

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

# outline fixed at RTL freeze: 52% utilization gave a 234.09 um bounding box around the L
[[goal]]
figure = "die_area_um2"
max = 54800

# power over the workload: the 82.44 mW that release 1.3 measured on the same workload, with about 1 mW for the
# spare cells and a new placement, so that the saving of the clock gates is kept
[[goal]]
figure = "power_mw"
max = 83.5

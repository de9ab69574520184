# Lenticular-FRP: the specification's limits for the level frp_m14, the derivative whose footprint slots sit in two
# 256x256 macros in place of eight 64x256 (14 macros in all), in a smaller L (flat, ASAP7, 800 MHz)

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis, as the specification estimates it; a 256x256 macro has the width of a
# 64x256 and four times its rows, and is taken at twice its estimate
[power.macro_mw]
fakeram7_256x256 = 3.0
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

# outline: 52% utilization over the L, with the cell area of release 1.4 and 12,422 um2 of macros, around the
# unchanged 78.03 um notch gives a bounding box of about 39,600 um2; the ceiling adds about 3% for the row grid
# and the cell count
[[goal]]
figure = "die_area_um2"
max = 41000

# power over the workload: no more than the block with spare cells of release 1.4 was allowed
[[goal]]
figure = "power_mw"
max = 83.5

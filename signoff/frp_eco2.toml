include = "signoff/frp_eco2.limits.toml"
design = "eco/eco2/design.json"

[files]
synth = "build/eco2/flow/synth/frp.v"
def = "build/eco2/flow/11_final.def"
gds = "build/eco2/flow/views/frp.gds"

# the runs that the twelve of the change's bench leave out, which the own check bench-runs also simulates
[[extra_bench]]
top = "frp_tb"
files = ["build/eco2/src/tb/frp_tb_pkg.sv", "build/eco2/src/tb/frp_tb.sv"]
inc = ["build/eco2/src/tb"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=reset_axi", "+test=random_rebuild +seed=2"]

# the change starts from the routed layout of the block with spare cells and may alter M1 to M5 with V1 to V4,
# as the plan's section on spare cells derives; the base layers, the pins, the outline, the clock tree and every
# layer above M5 stay as the base has them
[frozen]
start = "build/sp/flow/11_final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# goals of the change: no cell added, moved or resized, and the thirty-three nets of the three mapped terms
# routed again (for the replay threshold four new nets, the four nets that it taps or cuts and the tie nets of its
# two islands, for the mend of the close filter six new nets, the ten nets that it taps or cuts and the tie nets
# of its two islands, and for the mend of the core reset two new nets, the two nets that it taps or cuts and the
# tie net of its island)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

# power goal of the block with spare cells, which a metal-only change keeps
[[goal]]
figure = "power_mw"
max = 82.7

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
sources.VDD = [["M9", 7.500, 12.500], ["M9", 7.500, 62.500], ["M9", 7.500, 112.500], ["M9", 17.500, 12.500], ["M9", 17.500, 62.500], ["M9", 17.500, 112.500], ["M9", 57.500, 12.500], ["M9", 57.500, 62.500], ["M9", 57.500, 112.500], ["M9", 67.500, 12.500], ["M9", 67.500, 62.500], ["M9", 67.500, 112.500], ["M9", 107.500, 12.500], ["M9", 107.500, 62.500], ["M9", 107.500, 112.500], ["M9", 107.500, 162.500], ["M9", 107.500, 212.500], ["M9", 117.500, 12.500], ["M9", 117.500, 62.500], ["M9", 117.500, 112.500], ["M9", 117.500, 162.500], ["M9", 117.500, 212.500], ["M9", 157.500, 12.500], ["M9", 157.500, 62.500], ["M9", 157.500, 112.500], ["M9", 157.500, 162.500], ["M9", 157.500, 212.500], ["M9", 167.500, 12.500], ["M9", 167.500, 62.500], ["M9", 167.500, 112.500], ["M9", 167.500, 162.500], ["M9", 167.500, 212.500], ["M9", 207.500, 12.500], ["M9", 207.500, 62.500], ["M9", 207.500, 112.500], ["M9", 207.500, 162.500], ["M9", 207.500, 212.500], ["M9", 217.500, 12.500], ["M9", 217.500, 62.500], ["M9", 217.500, 112.500], ["M9", 217.500, 162.500], ["M9", 217.500, 212.500]]
sources.VSS = [["M9", 32.500, 37.500], ["M9", 32.500, 87.500], ["M9", 32.500, 137.500], ["M9", 42.500, 37.500], ["M9", 42.500, 87.500], ["M9", 42.500, 137.500], ["M9", 82.500, 37.500], ["M9", 82.500, 87.500], ["M9", 82.500, 137.500], ["M9", 82.500, 187.500], ["M9", 92.500, 37.500], ["M9", 92.500, 87.500], ["M9", 92.500, 137.500], ["M9", 92.500, 187.500], ["M9", 132.500, 37.500], ["M9", 132.500, 87.500], ["M9", 132.500, 137.500], ["M9", 132.500, 187.500], ["M9", 142.500, 37.500], ["M9", 142.500, 87.500], ["M9", 142.500, 137.500], ["M9", 142.500, 187.500], ["M9", 182.500, 37.500], ["M9", 182.500, 87.500], ["M9", 182.500, 137.500], ["M9", 182.500, 187.500], ["M9", 192.500, 37.500], ["M9", 192.500, 87.500], ["M9", 192.500, 137.500], ["M9", 192.500, 187.500], ["M9", 232.500, 37.500], ["M9", 232.500, 87.500], ["M9", 232.500, 137.500], ["M9", 232.500, 187.500]]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "AxPROT is ignored, address bits 1:0 are not decoded, and every writable bit lies in bits 3:0 of byte lane 0"

[[fault]]
name = "bench_runs_catch_lost_rebuild"
build = '''sed -i 's/^+  assign tag_hit = tag_match && .*;$/+  assign tag_hit = tag_match;/' eco/eco2/rtl.patch'''
command = "make eco2-bench-runs BENCH_RUNS='\"+test=rebuild\"'"
says = "bench runs: FAIL"

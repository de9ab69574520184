# 1 GHz grade: the functional constraints at a 1.0 ns core clock. Port budgets keep their share of the
# cycle, 0.8 times those of the 800 MHz constraints; uncertainty and derates are unchanged.

# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi clock
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clocking*u_axi_gate*]
# The AXI clock is generated on the output of the clock gate in u_clocking that passes every second core
# edge, so the AXI registers time against core_clk with one-cycle paths both ways.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 38 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# mode
# scan_en is held low because the functional mode never shifts, which also keeps the gates' test pins low.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their cell delays carry 10%.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# fetch port
set fetch_in [get_ports {fetch_req_valid fetch_req_addr[*]}]
set fetch_out [get_ports {fetch_ready fetch_pred_*}]
set_input_delay {*}$core -max 400 $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max 352 $fetch_out
set_output_delay {*}$core -min 0 $fetch_out

# retire stream
set retire_in [get_ports {retire_valid retire_pc[*] retire_target[*] retire_type[*] retire_mispredict retire_replayed}]
set_input_delay {*}$core -max 552 $retire_in
set_input_delay {*}$core -min 0 $retire_in
set_output_delay {*}$core -max 552 [get_ports retire_ready]
set_output_delay {*}$core -min 0 [get_ports retire_ready]

# snoop port
set snoop_in [get_ports {snoop_valid snoop_region[*]}]
set_input_delay {*}$core -max 500 $snoop_in
set_input_delay {*}$core -min 0 $snoop_in
set_output_delay {*}$core -max 500 [get_ports snoop_ready]
set_output_delay {*}$core -min 0 [get_ports snoop_ready]

# axi slave
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# axi reset
# The registered AXI reset runs on the core clock but loads only at AXI edges, or during a joint reset at core
# edges that no AXI edge follows one cycle later, so its paths into the AXI domain have two core cycles. The
# testbench asserts that rule at every core edge.
set axi_reset [get_cells -hierarchical *u_clocking*axi_rst_n*]
set_multicycle_path -setup 2 -start -from $axi_reset -to [get_clocks axi_clk]
set_multicycle_path -hold 1 -start -from $axi_reset -to [get_clocks axi_clk]

# phase, resets and scan
set misc_in [get_ports {rst_core_n rst_axi_n scan_en scan_in[*]}]
set misc_out [get_ports {axi_phase scan_out[*]}]
set_input_delay {*}$core -max 500 $misc_in
set_input_delay {*}$core -min 0 $misc_in
set_output_delay {*}$core -max 500 $misc_out
set_output_delay {*}$core -min 0 $misc_out

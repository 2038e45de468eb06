# ctt_top, scan shift (times in ps, loads in fF)
# The partitions are hardened blocks here, timed by their own views, so no
# pin inside u_chan0 to u_chan3 is named.

proc top_gate_output {pattern} {
  set gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name !~ u_chan*" $pattern]
  return [get_pins -of_objects $gate -filter "direction == output"]
}

# clk_root at 200 MHz from the tester
create_clock -name clk_root -period 5000 [get_ports clk_root]

# test_mode holds the top's clock gate open, so its clk_half is a copy of
# clk_root, defined on the gate's output pin as in functional mode
create_generated_clock -name clk_half -source [get_ports clk_root] -divide_by 1 [top_gate_output *u_half_gate*]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test mode on: every clock gate is held open through its test enable
set_case_analysis 1 [get_ports test_mode]
# Scan shift on: every scan flop takes the previous flop of its chain
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Port budgets: 2.0 ns each way, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set root_outside [at_mean_arrival clk_root]
set half_outside [at_mean_arrival clk_half]

# Host ports, south
set_input_delay {*}$root_outside -max 2000 [get_ports {h*_cpl_valid h*_cpl_hdr[*]}]
set_input_delay {*}$root_outside -min 0 [get_ports {h*_cpl_valid h*_cpl_hdr[*]}]
set_output_delay {*}$root_outside -max 2000 [get_ports {h*_ctx_valid h*_ctx_data[*] h*_treq_phase}]
set_output_delay {*}$root_outside -min 0 [get_ports {h*_ctx_valid h*_ctx_data[*] h*_treq_phase}]
set_input_delay {*}$half_outside -max 2000 [get_ports {h*_treq_valid h*_treq_desc[*]}]
set_input_delay {*}$half_outside -min 0 [get_ports {h*_treq_valid h*_treq_desc[*]}]
set_output_delay {*}$half_outside -max 2000 [get_ports {h*_treq_ready h*_treq_tag[*]}]
set_output_delay {*}$half_outside -min 0 [get_ports {h*_treq_ready h*_treq_tag[*]}]

# Management ports, north
set half_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready evt_ready}]
set half_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] evt_valid evt_data[*]}]
set_input_delay {*}$half_outside -max 2000 $half_inputs
set_input_delay {*}$half_outside -min 0 $half_inputs
set_output_delay {*}$half_outside -max 2000 $half_outputs
set_output_delay {*}$half_outside -min 0 $half_outputs

# Test ports and the phase output
set_input_delay {*}$root_outside -max 2000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$root_outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$root_outside -max 2000 [get_ports {half_phase scan_out[*]}]
set_output_delay {*}$root_outside -min 0 [get_ports {half_phase scan_out[*]}]

# Resets
# rst_n and the host resets are asynchronous. Each meets only the first stage
# of a synchronizer (rst_n in the top, hN_rst_n in partition N). The bound of
# one clk_root period keeps the wires short, and a hold check against an
# asynchronous edge means nothing.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n h*_rst_n}]
set_false_path -hold -from [get_ports {rst_n h*_rst_n}]

# ctt_chan, scan shift (times in ps, loads in fF)

proc gate_output {pattern} {
  set gate [get_cells -hierarchical -filter "ref_name =~ ICG*" $pattern]
  return [get_pins -of_objects $gate -filter "direction == output"]
}

# clk_root at 200 MHz from the tester
create_clock -name clk_root -period 5000 [get_ports clk_root]

# test_mode holds every clock gate open, so each gated clock of the partition
# is a copy of clk_root, defined on its gate's output pin as in functional mode
create_generated_clock -name clk_core -source [get_ports clk_root] -divide_by 1 [gate_output *u_core_gate*]
# The clk_half gate passes every clk_root pulse in shift
create_generated_clock -name clk_half -source [get_ports clk_root] -divide_by 1 [gate_output *u_half_gate*]
# The clk_qtr gate passes every clk_root pulse in shift
create_generated_clock -name clk_qtr -source [get_ports clk_root] -divide_by 1 [gate_output *u_qtr_gate*]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets: 2.0 ns each way, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# South
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2000 [get_ports {cpl_valid cpl_hdr[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cpl_valid cpl_hdr[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {ctx_valid ctx_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ctx_valid ctx_data[*]}]

set half_outside [at_mean_arrival clk_half]
set_input_delay {*}$half_outside -max 2000 [get_ports {treq_valid treq_desc[*]}]
set_input_delay {*}$half_outside -min 0 [get_ports {treq_valid treq_desc[*]}]
set_output_delay {*}$half_outside -max 2000 [get_ports {treq_ready treq_tag[*]}]
set_output_delay {*}$half_outside -min 0 [get_ports {treq_ready treq_tag[*]}]

set root_outside [at_mean_arrival clk_root]
set_output_delay {*}$root_outside -max 2000 [get_ports treq_phase]
set_output_delay {*}$root_outside -min 0 [get_ports treq_phase]

# North
set north_inputs [get_ports {fn_credit fn_rsp_* ev_ready cfg_*}]
set north_outputs [get_ports {fn_req_* ev_valid ev_data[*] sts_*}]
set_input_delay {*}$half_outside -max 2000 $north_inputs
set_input_delay {*}$half_outside -min 0 $north_inputs
set_output_delay {*}$half_outside -max 2000 $north_outputs
set_output_delay {*}$half_outside -min 0 $north_outputs

set_input_delay {*}$root_outside -max 2000 [get_ports {blk_rst test_mode scan_en scan_in[*]}]
set_input_delay {*}$root_outside -min 0 [get_ports {blk_rst test_mode scan_en scan_in[*]}]
set_output_delay {*}$root_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$root_outside -min 0 [get_ports {scan_out[*]}]

# Host reset
# host_rst_n is asynchronous and meets only the first stage of its synchronizer.
# The bound keeps its wire short, and a hold check against an asynchronous
# edge means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# ctt_chan, functional mode (times in ps, loads in fF)

proc gate_output {pattern} {
  set gate [get_cells -hierarchical -filter "ref_name =~ ICG*" $pattern]
  return [get_pins -of_objects $gate -filter "direction == output"]
}

# clk_root, 850 MHz from the top's trunk
create_clock -name clk_root -period 1176.5 [get_ports clk_root]
set_clock_uncertainty -setup 35.3 [get_clocks clk_root]

# The three clock gates of ctt_clock_ctrl make every other clock of the partition
# from clk_root. Each clock is defined on its gate's output pin, so the tree and
# the timer see it start there, with clk_root as master.
create_generated_clock -name clk_core -source [get_ports clk_root] -edges {1 2 3} [gate_output *u_core_gate*]
set_clock_uncertainty -setup 35.3 [get_clocks clk_core]

# clk_half is high for the clk_root high phase that ends every second cycle
create_generated_clock -name clk_half -source [get_ports clk_root] -edges {1 2 5} [gate_output *u_half_gate*]
set_clock_uncertainty -setup 70.6 [get_clocks clk_half]

# clk_qtr is high for the clk_root high phase that ends every fourth cycle
create_generated_clock -name clk_qtr -source [get_ports clk_root] -edges {1 2 9} [gate_output *u_qtr_gate*]
set_clock_uncertainty -setup 141.2 [get_clocks clk_qtr]

set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test mode off: every clock gate follows its functional enable
set_case_analysis 0 [get_ports test_mode]
# Scan shift off: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Completion headers and contexts, south
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 610 [get_ports {cpl_valid cpl_hdr[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cpl_valid cpl_hdr[*]}]
set_output_delay {*}$core_outside -max 550 [get_ports {ctx_valid ctx_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ctx_valid ctx_data[*]}]

# Tag requests, south
set half_outside [at_mean_arrival clk_half]
set_input_delay {*}$half_outside -max 1020 [get_ports {treq_valid treq_desc[*]}]
set_input_delay {*}$half_outside -min 0 [get_ports {treq_valid treq_desc[*]}]
set_output_delay {*}$half_outside -max 1020 [get_ports {treq_ready treq_tag[*]}]
set_output_delay {*}$half_outside -min 0 [get_ports {treq_ready treq_tag[*]}]

# treq_phase comes from a clk_root flop and changes every clk_root cycle
set root_outside [at_mean_arrival clk_root]
set_output_delay {*}$root_outside -max 1020 [get_ports treq_phase]
set_output_delay {*}$root_outside -min 0 [get_ports treq_phase]

# Lookups, events, configuration and status, north; the top registers each of them
set north_inputs [get_ports {fn_credit fn_rsp_* ev_ready cfg_*}]
set north_outputs [get_ports {fn_req_* ev_valid ev_data[*] sts_*}]
set_input_delay {*}$half_outside -max 1352 $north_inputs
set_input_delay {*}$half_outside -min 0 $north_inputs
set_output_delay {*}$half_outside -max 1352 $north_outputs
set_output_delay {*}$half_outside -min 0 $north_outputs

# Block reset from the top's reset pipeline
set_input_delay {*}$root_outside -max 600 [get_ports blk_rst]
set_input_delay {*}$root_outside -min 0 [get_ports blk_rst]

# Scan inputs reach the first flop of each chain, whose scan input is not
# selected here; they get the block reset's budget.
set_input_delay {*}$root_outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$root_outside -min 0 [get_ports {scan_in[*]}]

# Host reset
# host_rst_n is asynchronous and meets only the first stage of its synchronizer.
# The bound keeps its wire short (the top keeps 176 ps of the clk_root period),
# and a hold check against an asynchronous edge means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

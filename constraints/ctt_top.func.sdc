# ctt_top, functional mode (times in ps, loads in fF)
# The partitions are hardened blocks here, timed by their own views, so no
# pin inside u_chan0 to u_chan3 is named.

proc top_gate_output {pattern} {
  set gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name !~ u_chan*" $pattern]
  return [get_pins -of_objects $gate -filter "direction == output"]
}

# clk_root, 850 MHz from the chip clock generator
create_clock -name clk_root -period 1176.5 [get_ports clk_root]
set_clock_uncertainty -setup 35.3 [get_clocks clk_root]

# The top's own clock gate makes its clk_half from clk_root, high for the
# clk_root high phase that ends every second cycle
create_generated_clock -name clk_half -source [get_ports clk_root] -edges {1 2 5} [top_gate_output *u_half_gate*]
set_clock_uncertainty -setup 70.6 [get_clocks clk_half]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set root_outside [at_mean_arrival clk_root]
set half_outside [at_mean_arrival clk_half]

# Host ports, south
# There is no clk_core at the top. clk_core has clk_root's waveform, so the
# completion ports are timed against clk_root.
set_input_delay {*}$root_outside -max 530 [get_ports {h*_cpl_valid h*_cpl_hdr[*]}]
set_input_delay {*}$root_outside -min 0 [get_ports {h*_cpl_valid h*_cpl_hdr[*]}]
set_output_delay {*}$root_outside -max 470 [get_ports {h*_ctx_valid h*_ctx_data[*]}]
set_output_delay {*}$root_outside -min 0 [get_ports {h*_ctx_valid h*_ctx_data[*]}]

set_input_delay {*}$half_outside -max 940 [get_ports {h*_treq_valid h*_treq_desc[*]}]
set_input_delay {*}$half_outside -min 0 [get_ports {h*_treq_valid h*_treq_desc[*]}]
set_output_delay {*}$half_outside -max 940 [get_ports {h*_treq_ready h*_treq_tag[*]}]
set_output_delay {*}$half_outside -min 0 [get_ports {h*_treq_ready h*_treq_tag[*]}]

# The phase outputs come from clk_root flops and change every clk_root cycle
set_output_delay {*}$root_outside -max 940 [get_ports {h*_treq_phase}]
set_output_delay {*}$root_outside -min 0 [get_ports {h*_treq_phase}]

# Management ports, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$half_outside -max 825 $axi_inputs
set_input_delay {*}$half_outside -min 0 $axi_inputs
set_output_delay {*}$half_outside -max 825 $axi_outputs
set_output_delay {*}$half_outside -min 0 $axi_outputs

set_input_delay {*}$half_outside -max 1175 [get_ports evt_ready]
set_input_delay {*}$half_outside -min 0 [get_ports evt_ready]
set_output_delay {*}$half_outside -max 1175 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$half_outside -min 0 [get_ports {evt_valid evt_data[*]}]

set_output_delay {*}$root_outside -max 825 [get_ports half_phase]
set_output_delay {*}$root_outside -min 0 [get_ports half_phase]

# Partition ports on clk_half
set chan_half_inputs [get_pins {u_chan*/treq_valid u_chan*/treq_desc[*] u_chan*/fn_credit u_chan*/fn_rsp_* u_chan*/ev_ready u_chan*/cfg_*}]
set chan_half_outputs [get_pins {u_chan*/treq_ready u_chan*/treq_tag[*] u_chan*/fn_req_* u_chan*/ev_valid u_chan*/ev_data[*] u_chan*/sts_*}]

# A partition's view times every port against its clk_root pin, since the
# view keeps no generated clock. Behind these ports sit the partition's
# clk_half registers, which change and sample only at clk_half edges, and
# the block's clk_half edges coincide (the bench checks in every run that
# half_phase and the four hN_treq_phase outputs are equal in every cycle).
# Paths between them and the top's clk_half get two clk_root cycles. A
# partition's paths start at its clock pin, so its outputs are named as
# points passed through.
set_multicycle_path -setup -end 2 -from [get_clocks clk_half] -to $chan_half_inputs
set_multicycle_path -hold -end 1 -from [get_clocks clk_half] -to $chan_half_inputs
set_multicycle_path -setup -start 2 -through $chan_half_outputs -to [get_clocks clk_half]
set_multicycle_path -hold -start 1 -through $chan_half_outputs -to [get_clocks clk_half]

# Scan
# Scan inputs reach the first flop of each chain, whose scan input is not
# selected here
set_input_delay {*}$root_outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$root_outside -min 0 [get_ports {scan_in[*]}]

# Every chain ends in an AND with test_mode, in the top and in each
# partition, so the scan outputs hold 0 here. The partitions' views have no
# function to show that, so the value is set on their scan_out pins.
set_case_analysis 0 [get_pins {u_chan*/scan_out[*]}]
# The scan outputs keep the budget of the north edge's other clk_root output
set_output_delay {*}$root_outside -max 825 [get_ports {scan_out[*]}]
set_output_delay {*}$root_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and the host resets are asynchronous. Each meets only the first stage
# of a synchronizer (rst_n in the top, hN_rst_n in partition N). The bound of
# one clk_root period keeps the wires short, and a hold check against an
# asynchronous edge means nothing.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n h*_rst_n}]
set_false_path -hold -from [get_ports {rst_n h*_rst_n}]

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
# aclk is clk divided by two outside the block with rising edges aligned, so both are timed together
create_clock -name aclk -period 2000 [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the flow sets ::flow_scan_free to time the shift paths here too, so that hold repair covers them
if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
  # functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories come with a typical view only, so they get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk: fault in, replay out
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports {fault_in_valid fault_in_last fault_in_data* replay_out_ready}]
set_input_delay {*}$core -min 0 [get_ports {fault_in_valid fault_in_last fault_in_data* replay_out_ready}]
set_output_delay {*}$core -max 450 [get_ports {fault_in_ready replay_out_valid replay_out_last replay_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {fault_in_ready replay_out_valid replay_out_last replay_out_data*}]

# clk: notify
set_output_delay {*}$core -max 400 [get_ports notify_*]
set_output_delay {*}$core -min 0 [get_ports notify_*]

# clk: page request and response
set_input_delay {*}$core -max 550 [get_ports {page_req_ready page_rsp_*}]
set_input_delay {*}$core -min 0 [get_ports {page_req_ready page_rsp_*}]
set_output_delay {*}$core -max 550 [get_ports {page_req_valid page_req_data*}]
set_output_delay {*}$core -min 0 [get_ports {page_req_valid page_req_data*}]

# clk: return bus
set_input_delay {*}$core -max 500 [get_ports return_bus_in*]
set_input_delay {*}$core -min 0 [get_ports return_bus_in*]
set_output_delay {*}$core -max 500 [get_ports return_bus_out*]
set_output_delay {*}$core -min 0 [get_ports return_bus_out*]

# clk: scan enable and chains 0 to 22
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# aclk: control
set control [at_mean_arrival aclk]
set_input_delay {*}$control -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$control -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" s_axi_*]

# aclk: chain 23
set_input_delay {*}$control -max 500 [get_ports {scan_in[23]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$control -max 500 [get_ports {scan_out[23]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[23]}]

# resets
# a zero input delay gives the reset paths a launching clock, so the timer counts them as constrained, and the bound below times them
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$control 0 [get_ports aresetn]
# rst_n and aresetn are asynchronous at the pins and each meets a two-flop synchroniser, so only the wire to the first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# the synchronisers' first stages may go metastable, so no hold check applies from the reset pins
set_false_path -hold -from [get_ports {rst_n aresetn}]

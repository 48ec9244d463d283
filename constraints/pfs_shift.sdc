source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
# aclk shifts at the same rate as clk and with the same edges, so both are timed together
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]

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

# clk: every port but control and chain 23
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {fault_in_* replay_out_* page_* return_bus_* scan_en}]
set core_outputs [get_ports -filter "direction == output" {fault_in_* replay_out_* notify_* page_* return_bus_*}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# aclk: control and chain 23
set control [at_mean_arrival aclk]
set control_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[23]}]
set control_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[23]}]
set_input_delay {*}$control -max 2000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 2000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# resets
# a zero input delay gives the reset paths a launching clock, so the timer counts them as constrained, and the bound below times them
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$control 0 [get_ports aresetn]
# rst_n and aresetn are asynchronous at the pins and each meets a two-flop synchroniser, so only the wire to the first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# the synchronisers' first stages may go metastable, so no hold check applies from the reset pins
set_false_path -hold -from [get_ports {rst_n aresetn}]

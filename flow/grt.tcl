source flow/common.tcl
source flow/pfs/setup.tcl
set thread_count $::env(THREADS)
set_thread_count $thread_count
set start [clock seconds]

read_routing_database $build_dir/4_cts.odb
set block [ord::get_db_block]

# clock rules
# The tree builder gives its upper nets a double-spacing rule. Under
# congestion the global router drops that rule from one net at a time and
# starts its iterations over each time (run 007 started again after twenty),
# so the rule is taken off every net before routing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
# M8 and M9 carry only the supply straps, so signals stop at M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
# The overflow left at placement is horizontal, on M2, M4 and M6, in the
# middle of the die (run 006), so those layers are derated less.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
# Each congestion iteration takes about two minutes at this size, so the
# router stops after ten with whatever overflow is left, which detailed
# routing then clears or reports as violations.
global_route -guide_file $build_dir/route.guide -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose
set overflow_places 0
if {[file exists $report_dir/route_congestion.rpt]} {
  set overflow_places [regexp -all -line {^violation type} [read [open $report_dir/route_congestion.rpt]]]
}
set global_minutes [expr {([clock seconds] - $start) / 60.0}]

# timing on global-route parasitics
# No repair at this stage: repair_design alone ran for over 15 minutes on the
# congested routing without finishing (run 007), and slew and hold were
# repaired after the tree.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set global_setup [lmap corner {ss ff} {sta::worst_slack -max -corner $corner}]
unset_case_analysis [get_ports scan_en]
set global_hold [lmap corner {ss ff} {sta::worst_slack -min -corner $corner}]

# antennas
# The technology LEF has no antenna rules and the kit no diode, so the
# repair runs only if the check ever finds something.
set antenna_nets [check_antennas -report_file $report_dir/route_antenna_global.txt]
if {$antenna_nets ne "" && $antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}
set repair_minutes [expr {([clock seconds] - $start) / 60.0 - $global_minutes}]

write_db $build_dir/5_1_grt.odb

set file [open $report_dir/grt.txt w]
puts $file [format "global route %.1f min, antenna check %.1f min" $global_minutes $repair_minutes]
puts $file "global route overflow places $overflow_places (congestion report entries)"
puts $file "\nworst slack at global route, ps"
foreach corner {ss ff} setup $global_setup hold $global_hold {
  puts $file [format "%s setup %.1f (scan_en low), hold %.1f" $corner $setup $hold]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/grt_paths.txt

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
source flow/grt_layers.tcl
# Each congestion iteration takes about two minutes at this size, so the
# router stops after ten with whatever overflow is left, which detailed
# routing then clears or reports as violations.
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose
set overflow_places 0
if {[file exists $report_dir/route_congestion.rpt]} {
  set overflow_places [regexp -all -line {^violation type} [read [open $report_dir/route_congestion.rpt]]]
}
set global_minutes [expr {([clock seconds] - $start) / 60.0}]

# timing on global-route parasitics
estimate_parasitics -global_routing
proc grt_figures {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [lmap corner {ss ff} {sta::worst_slack -max -corner $corner}]
  set tns [sta::total_negative_slack -max -corner ss]
  set hold [lmap corner {ss ff} {sta::worst_slack -min -corner $corner}]
  set_case_analysis 1 [get_ports scan_en]
  set shift_hold [lmap corner {ss ff} {sta::worst_slack -min -corner $corner}]
  unset_case_analysis [get_ports scan_en]
  return [list $setup $tns $hold $shift_hold]
}
set figures_before [grt_figures]

# repair on global-route parasitics
# Extraction after detailed routing read the worst setup paths 70 to 80 ps
# slower than this stage's estimate (-92.8 ps at global route in run 021,
# -104.8 in run 022, -174.7 after routing in run 023), and the replay-buffer
# write paths 150 ps slower (run 024), through weak cells that drive the
# routed loads at up to 435 ps of slew. Slew, capacitance and setup are
# therefore repaired here with margins, before the detailed route, so that
# the routed design starts near its targets and the repair on the routed
# database has little left to change. Setup by sizing, threshold-voltage
# and pin swaps only, as at placement (buffering moves stalled there).
set grt_setup_margin 80
set repair_start [clock seconds]
# The nets that the repair changes are timed on placement estimates, and the
# rest keep their global-route parasitics: with the global router as the
# source, each repeater that repair_design made sent the router into its maze
# search of the congested regions, and no net was finished in 10 minutes
# (run 025; run 007 stalled the same way).
est::set_parasitics_src placement
set_max_transition 320 [current_design]
puts "repair_design from [clock format [clock seconds] -format %T]"
repair_design -slew_margin 20 -cap_margin 20
puts "setup repair from [clock format [clock seconds] -format %T]"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $grt_setup_margin -sequence "sizeup,vt_swap,swap" \
  -max_passes 3 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
# Hold is repaired here too, with the shift paths, since a design finished
# without the repair stage on routed parasitics keeps what this stage leaves:
# after the tree's repair, the global route's clock wires put hold at -87.6 ps
# at SS and -114.5 ps at FF (run 030f), and the route kept it there (run 031).
# A hold cell may not take setup below the margin: with a margin of 15 ps and
# no setup margin, hold repair here once put a 160 ps cell on a register-file
# write path that then missed setup by 153 ps (run 025).
set grt_hold_margin 10
set grt_hold_setup_margin 20
puts "hold repair from [clock format [clock seconds] -format %T]"
# Each mode in turn, with scan_en held as sign-off holds it: with scan_en
# free the repair stopped on scan-enable pins, which neither mode times, after
# 8 cells (run 033, functional hold -73.1 ps at FF).
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_hold_setup_margin \
    -max_buffer_percent 5
  unset_case_analysis [get_ports scan_en]
}
# Legalization moves hold cells up to 52 um, and an HB4xp67 on an input port
# then drove 24 fF with 579 ps of slew and 384 ps of delay, so that its flop
# missed setup by 195 ps. Slew is repaired once more on the legal places.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 40 "$violations placement violations after the global-route repair"
}
# The whole design is routed globally again on the repaired netlist, which
# gives every net guides and global-route parasitics of one route.
puts "second global route from [clock format [clock seconds] -format %T]"
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/route_congestion_repair.rpt -verbose
set grt_repair_minutes [expr {([clock seconds] - $repair_start) / 60.0}]
estimate_parasitics -global_routing
set figures_after [grt_figures]

# antennas
# The technology LEF has no antenna rules and the kit no diode, so the
# repair runs only if the check ever finds something.
set antenna_start [clock seconds]
set antenna_nets [check_antennas -report_file $report_dir/route_antenna_global.txt]
if {$antenna_nets ne "" && $antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}
set antenna_minutes [expr {([clock seconds] - $antenna_start) / 60.0}]

write_db $build_dir/5_1_grt.odb

set file [open $report_dir/grt.txt w]
puts $file [format "global route %.1f min, antenna check %.1f min" $global_minutes $antenna_minutes]
puts $file "global route overflow places $overflow_places (congestion report entries)"
set repair_overflow 0
if {[file exists $report_dir/route_congestion_repair.rpt]} {
  set repair_overflow [regexp -all -line {^violation type} [read [open $report_dir/route_congestion_repair.rpt]]]
}
puts $file "overflow places after the second global route $repair_overflow"
puts $file [format "repair on global-route parasitics %.1f min, setup margin %d ps, hold margin %d ps (setup margin %d ps)" \
  $grt_repair_minutes $grt_setup_margin $grt_hold_margin $grt_hold_setup_margin]
set hold_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts $file "cells [llength [$block getInsts]], hold cells $hold_cells"
foreach {label figures} [list "before repair" $figures_before "after repair" $figures_after] {
  lassign $figures setup tns hold shift_hold
  puts $file "\nworst slack at global route $label, ps"
  foreach corner {ss ff} s $setup h $hold sh $shift_hold {
    puts $file [format "%s setup %.1f (scan_en low), hold %.1f (scan_en low), %.1f (scan_en high)" $corner $s $h $sh]
  }
  puts $file [format "ss setup TNS %.1f ps" $tns]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/grt_paths.txt

source flow/common.tcl
source flow/pfs/setup.tcl
source flow/report.tcl
set thread_count $::env(THREADS)
set_thread_count $thread_count
set start [clock seconds]

read_db $build_dir/3_place.odb
read_timing_views {SS FF} $place_vts
# scan_en stays free in the constraints; each repair holds it as its mode does
set ::flow_scan_free 1
read_constraints $sdc_file
set_parasitic_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# every Vt from here on, and the HB delay cells for hold
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

source flow/pfs/clock.tcl
set tree_minutes [expr {([clock seconds] - $start) / 60.0}]

detailed_placement
estimate_parasitics -placement

# port budgets are measured from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $sdc_file

# timing repair at both corners
set hold_margin 10
set_max_transition 320 [current_design]
repair_design -slew_margin 10
# Setup is repaired in functional mode, since scan_en toggles only at the
# shift rate, and hold in both modes.
set_case_analysis 0 [get_ports scan_en]
# Sizing and pin swaps only, two passes, as at placement: with buffering
# moves and ten passes the first tree run made no progress in 25 minutes.
repair_timing -setup -sequence "sizeup,swap" -max_passes 2 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
# Hold is repaired in each mode in turn, with scan_en held as sign-off holds
# it. With scan_en free the repair also timed the scan-enable pins from their
# port, paths that neither mode has, and stopped on them (run 033: after the
# tree -94.2 ps at SS, at global routing 8 cells added and functional hold left
# at -73.1 ps at FF). A hold cell of one mode sits on a pin that the other
# mode's multiplexer does not select, so the two repairs do not meet.
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  unset_case_analysis [get_ports scan_en]
}
set hold_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]

# hold cells by class
# A chain of hold cells counts once for each cell, under what it ends on:
# a memory input, a scan input (shift paths between clock branches), a port,
# or the rest.
proc hold_class {inst} {
  set source [[$inst getFirstInput] getNet]
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(hold|input)} [$driver getName]]} break
    set source [[$driver getFirstInput] getNet]
  }
  set seen 0
  while {$seen < 50} {
    incr seen
    set loads [lsearch -all -inline -not [[[$inst getFirstOutput] getNet] getITerms] [$inst getFirstOutput]]
    set next ""
    foreach iterm $loads {
      if {[string match hold* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    set inst $next
  }
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} { return memory }
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SI"} { return scan }
  }
  if {[llength [[[$inst getFirstOutput] getNet] getBTerms]] || [llength [$source getBTerms]]} { return port }
  return other
}
set hold_classes [dict create memory 0 scan 0 port 0 other 0]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { dict incr hold_classes [hold_class $inst] }
}

detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 33 "$violations placement violations"
}

estimate_parasitics -placement
check_constraints $report_dir/cts_check_setup.txt
set_case_analysis 0 [get_ports scan_en]
report_stage cts
set file [open $report_dir/cts.txt a]
puts $file "\nby corner, parasitics from placement"
set setup_figures [lmap corner {ss ff} {
  list [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]
}]
set hold_figures [dict create]
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  foreach corner {ss ff} {
    dict set hold_figures $corner $value [list [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
}
unset_case_analysis [get_ports scan_en]
foreach corner {ss ff} setup $setup_figures {
  puts $file [format "%s setup WNS %.1f ps, TNS %.1f ps (scan_en low); hold WNS %.1f ps, TNS %.1f ps (scan_en low), WNS %.1f ps, TNS %.1f ps (scan_en high)" \
    $corner {*}$setup {*}[dict get $hold_figures $corner 0] {*}[dict get $hold_figures $corner 1]]
}
puts $file "clock leaves split $split_leaves ($split_buffers buffers added), leaf buffers moved $moved_leaves"
puts $file "hold cells $hold_cells, margin $hold_margin ps"
puts $file [format "hold cells by class: memory inputs %d, scan inputs %d, ports %d, other %d" \
  {*}[dict values $hold_classes]]
foreach entry $balanced {
  puts $file [format "%s trunk: %d delay cells, mean arrival %.1f ps behind clk before, %.1f after, at ss" {*}$entry]
}
puts $file "\nmemories, fed from"
foreach entry $hung {
  puts $file [format "  %-48s %-28s nearest leaf %.1f um away" {*}$entry]
}
puts $file [format "\ntree built in %.1f min, stage %.1f min" $tree_minutes [expr {([clock seconds] - $start) / 60.0}]]
close $file

write_db $build_dir/4_cts.odb

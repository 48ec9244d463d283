# Timing repair on the routed database (openroad flow/repair.tcl)
#
# Reads 5_route.odb with the parasitics that the route stage extracted, at
# SS, TT and FF, repairs setup (functional mode, scan_en low) and then hold in
# both modes, legalises the new and resized cells with every other cell
# locked, routes the changed nets again (incremental global route, then the
# detailed router on the saved wires) and extracts once more. Writes
# 5_2_repair.odb and .spef, and reports/repair.txt with the figures before
# and after.
source flow/common.tcl
source flow/pfs/setup.tcl
set thread_count $::env(THREADS)
set_thread_count $thread_count
set start [clock seconds]

proc repair_step {name} {
  puts [format "repair step %s at %.1f min" $name [expr {([clock seconds] - $::start) / 60.0}]]
}

# database, views at the three sign-off corners, constraints with the scan
# enable free (each mode is set below by case analysis)
read_db $build_dir/5_route.odb
read_timing_views {SS TT FF} $place_vts
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitic_rc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# The margins cover the difference between the flow's extraction and
# sign-off's; on run 023 both read -174.7 ps of setup at SS.
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 5}]

# slack at the three corners in functional mode (scan_en low), and hold in
# shift mode (scan_en high); setup in shift mode is timed by its own
# constraints at a tenth of the rate, which this stage does not read
proc mode_figures {} {
  set figures {}
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach corner {ss tt ff} {
      if {$mode eq "func"} {
        set setup [list [format %.1f [expr {[sta::worst_slack -max -corner $corner] * 1e12}]] \
          [format %.1f [expr {[sta::total_negative_slack -max -corner $corner] * 1e12}]]]
      } else {
        set setup {- -}
      }
      dict set figures $mode $corner [concat $setup \
        [expr {[sta::worst_slack -min -corner $corner] * 1e12}] \
        [expr {[sta::total_negative_slack -min -corner $corner] * 1e12}]]
    }
    unset_case_analysis [get_ports scan_en]
  }
  return $figures
}
repair_step figures_before
set before [mode_figures]

# cells and nets before repair, to find what it changed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# setup in functional mode
repair_step setup
# The repair runs before the global router loads the saved guides: with them
# loaded, buffering on run 023 built its trees from the guides, which the
# detailed router saved without every pin of a net, and stopped with RSZ-0074.
# A stop is recorded, not passed over.
set_case_analysis 0 [get_ports scan_en]
set setup_stop ""
if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose} message]} {
  set setup_stop $message
  puts "setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]

# hold in each mode; a setup miss that hold repair would make is refused
set hold_stop ""
foreach {mode value} {func 0 shift 1} {
  repair_step hold_$mode
  set_case_analysis $value [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
    lappend hold_stop "$mode: $message"
    puts "hold repair stopped in $mode mode: $message"
  }
  unset_case_analysis [get_ports scan_en]
}

# what changed
set changed_insts {}
set new_count 0
set resized_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed_insts $inst
    incr new_count
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
    incr resized_count
  }
}
set removed_count 0
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_count
  }
}

# legalise the new and resized cells alone
repair_step legalise
set changed [dict create]
foreach inst $changed_insts {
  dict set changed [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 60 "$violations placement violations after repair"
}

# global routing of the saved guides, with the capacities of the global-route
# stage (flow/grt.tcl)
repair_step global_route_start
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -start_incremental

# every net whose pins changed, or that touches a changed cell, loses its
# wires and is routed again; one of its pins is taken off and put back, which
# marks the net for the incremental global route
repair_step wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  set again [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$again} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set again 1
        break
      }
    }
  }
  if {$again} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    incr rerouted
  }
}

# The global router's stage ended with overflow left for the detailed router,
# so the incremental route is allowed congestion too and kept to a few
# iterations; with the default 50 it did not end within an hour.
repair_step global_route_end
global_route -end_incremental -congestion_iterations 3 -allow_congestion -verbose
repair_step detailed_route
detailed_route -output_drc $report_dir/repair_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}] -save_guide_updates -verbose 1
set drc_count [detailed_route_num_drvs]
global_connect
repair_step write
write_db $build_dir/5_2_repair.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_repair.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/5_2_repair.spef
}
set after [mode_figures]

set file [open $report_dir/repair.txt w]
puts $file [format "repair and routing %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
puts $file "margins: setup $setup_margin ps, hold $hold_margin ps"
puts $file "setup repair [expr {$setup_stop eq "" ? "ended" : "stopped: $setup_stop"}]"
puts $file "hold repair [expr {$hold_stop eq "" ? "ended" : "stopped: [join $hold_stop {; }]"}]"
puts $file "cells added $new_count, resized $resized_count, removed $removed_count"
puts $file "nets routed again $rerouted"
puts $file "detailed route violations $drc_count"
puts $file "\nworst and total slack, ps: setup WNS, setup TNS, hold WNS, hold TNS"
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    puts $file [format "%-5s %s before %8s %10s %8.1f %10.1f" $mode $corner {*}[dict get $before $mode $corner]]
    puts $file [format "%-5s %s after  %8s %10s %8.1f %10.1f" $mode $corner {*}[dict get $after $mode $corner]]
  }
}
close $file
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/repair_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/repair_paths.txt

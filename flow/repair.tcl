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

# global route
# The global router routes only the nets that have no wires, so here it
# routes none; it is started because the resizer reports each change to it,
# and crashed in its first move on run 023 with the router not started. The
# resizer keeps the extracted parasitics of a net until it changes it, and
# then takes the global router's route of the net.
repair_step global_route
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_iterations 10 -allow_congestion -verbose

# The flow's extraction and sign-off's read the same -174.7 ps of setup at SS
# on run 023. The setup margin covers the nets that the repair changes, which
# it times on global routes until they are routed again: on run 023 the nets
# of the failing paths read -24 ps on global routes against -174.7 ps
# extracted.
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 20}]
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
# A net that keeps its wires has no global route, and where the resizer
# rebuffers one it stops with RSZ-0074 and names the net. That net then loses
# its wires, is routed globally, and the repair starts again, at most
# REPAIR_ROUNDS times; a stop for any other reason, or in the last round, is
# recorded, not passed over.
repair_step setup
# Sizing, threshold-voltage swaps and pin swaps only: those keep each net's
# pins, while buffering, cloning and buffer removal rebuild a net from its
# global route (REPAIR_SETUP_MOVES=all allows them).
if {[info exists ::env(REPAIR_SETUP_MOVES)] && $::env(REPAIR_SETUP_MOVES) eq "all"} {
  set setup_moves {}
} else {
  set setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
}
set rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 30}]
set setup_stop ""
set setup_rounds 0
set unrouted_for_repair {}
set_case_analysis 0 [get_ports scan_en]
while {1} {
  incr setup_rounds
  utl::teeStringBegin
  set failed [catch {repair_timing -setup -setup_margin $setup_margin {*}$setup_moves -skip_last_gasp -verbose} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$setup_rounds < $rounds && [regexp {RSZ-0074\][^\n]*and net '([^']+)'} $log -> name]} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "setup repair round $setup_rounds: net $name loses its wires and is routed globally"
      odb::dbWire_destroy [$net getWire]
      lappend unrouted_for_repair $name
      global_route -congestion_iterations 10 -allow_congestion
      continue
    }
  }
  set setup_stop "$message in round $setup_rounds"
  puts "setup repair stopped: $setup_stop"
  break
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

# every net whose pins changed, or that touches a changed cell or a cell
# beside one, loses its wires and is routed again
repair_step wires
# The detailed router finds the pins' access points again for every cell
# beside a changed one, and stopped with DRT-1231 on run 023 after 25 minutes,
# at a scan-enable pin of an unchanged flop whose net kept its wires. So the
# cells within 1 um of a changed cell in its row count as changed here.
set neighbour [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set neighbours 0
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $neighbour}]
  set x1 [expr {[$box xMax] + $neighbour}]
  foreach y [list [$box yMin]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry xmin xmax name
      if {$xmax >= $x0 && $xmin <= $x1 && ![dict exists $changed $name]} {
        dict set changed $name 1
        incr neighbours
      }
    }
  }
}
puts "cells beside changed cells: $neighbours"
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
    incr rerouted
  }
}

# The guides come from a second global route of the whole design, on the
# stage's terms. The incremental route is not used: the global-route stage
# leaves overflow for the detailed router, and an incremental route on run
# 023's final database, with 8,537 changed nets and three congestion
# iterations, had not ended after 35 minutes, where a whole route takes 14.
repair_step global_route_again
global_route -congestion_iterations 10 -allow_congestion -verbose
# The router stops with DRT-1231 at a pin that has no access point; the nets
# of that pin's cell then lose their wires and the router starts again, at
# most twice. Any other stop ends the stage.
set route_rounds 0
while {1} {
  incr route_rounds
  repair_step detailed_route_$route_rounds
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/repair_drc.rpt \
    -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}] -save_guide_updates -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$route_rounds < 3 && [regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst ne "NULL"} {
      puts "detailed route round $route_rounds: the nets of $name lose their wires"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -congestion_iterations 10 -allow_congestion
      continue
    }
  }
  utl::error FLW 61 "detailed route stopped in round $route_rounds: $message"
}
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
puts $file "setup repair [expr {$setup_stop eq "" ? "ended" : "stopped: $setup_stop"}], $setup_rounds rounds, [llength $unrouted_for_repair] nets unrouted for it"
puts $file "hold repair [expr {$hold_stop eq "" ? "ended" : "stopped: [join $hold_stop {; }]"}]"
puts $file "cells added $new_count, resized $resized_count, removed $removed_count"
puts $file "cells beside changed cells counted as changed $neighbours"
puts $file "nets routed again $rerouted"
puts $file "detailed route rounds $route_rounds"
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

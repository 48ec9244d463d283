proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return ports
  }
  return top
}

proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set file [open $report_dir/$stage.txt w]
  puts $file "corner ss, 5% derate on cells and nets, 10% on the memories, parasitics from placement"
  puts $file [format "WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $file [format "TNS %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $file "cells $cells, flops $flops, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
  utl::teeStringBegin
  report_design_area
  puts $file [string trim [utl::teeStringEnd]]

  # worst endpoints by unit
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends] 0 19]
  set by_unit [dict create]
  puts $file "\nworst 20 endpoints"
  puts $file [format "%9s  %-22s %-22s %s" slack from to endpoint]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set slack [get_property $end slack]
    set unit [unit_of $endpoint]
    puts $file [format "%9.1f  %-22s %-22s %s" $slack [unit_of $startpoint] $unit $endpoint]
    if {![dict exists $by_unit $unit] || $slack < [lindex [dict get $by_unit $unit] 1]} {
      dict set by_unit $unit [list [expr {[dict exists $by_unit $unit] ? [lindex [dict get $by_unit $unit] 0] + 1 : 1}] $slack]
    } else {
      dict set by_unit $unit [list [expr {[lindex [dict get $by_unit $unit] 0] + 1}] [lindex [dict get $by_unit $unit] 1]]
    }
  }
  puts $file "\nby unit of the endpoint"
  dict for {unit figures} $by_unit {
    puts $file [format "%-22s %3d endpoints, worst %.1f ps" $unit {*}$figures]
  }
  close $file

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_paths.txt
}

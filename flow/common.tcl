set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set thread_count 4
file mkdir $report_dir

# corners and threshold voltages
set corner_names {SS ss TT tt FF ff}
set vt_suffix {LVT L RVT R SLVT SL}

proc cell_liberty {corner vt} {
  global lib_dir
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

proc seq_liberty {corner vt} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc cell_lef {vt} {
  global lef_dir vt_suffix
  return $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# macros ship one typical view, used at every corner
set macro_masters {fakeram_256x128 fakeregfile_32x46}

proc macro_liberty {} {
  global lib_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc macro_lef {} {
  global lef_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# openroad session
proc read_physical_views {vts} {
  global tech_lef
  read_lef $tech_lef
  foreach vt $vts {
    read_lef [cell_lef $vt]
  }
  foreach file [macro_lef] {
    read_lef $file
  }
}

proc read_timing_views {corners vts} {
  global corner_names platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[lmap corner $corners {dict get $corner_names $corner}]
  foreach corner $corners {
    set name [dict get $corner_names $corner]
    foreach vt $vts {
      foreach file [cell_liberty $corner $vt] {
        read_liberty -corner $name $file
      }
    }
    foreach file [macro_liberty] {
      read_liberty -corner $name $file
    }
  }
}

proc set_parasitic_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

# Run a command and fail the stage on any warning that it logs, because a
# constraint that names nothing is only a warning in the timer.
proc run_without_warnings {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$args: $message"
  }
  set warnings [regexp -all -inline -line {^\[?WARNING.*$|^Warning:.*$} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 2 "[llength $warnings] warnings from [lindex $args 0]:\n[join $warnings \n]"
  }
}

proc read_constraints {sdc_file} {
  run_without_warnings read_sdc $sdc_file
}

# database after the tree, with the constraints and cells of the routing stages
proc read_routing_database {db_file} {
  global place_vts sdc_file dont_use_cells
  read_db $db_file
  read_timing_views {SS FF} $place_vts
  set ::flow_scan_free 1
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_parasitic_rc
  set_dont_use $dont_use_cells
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
}

proc check_constraints {report_file} {
  set file [open $report_file w]
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  puts $file $log
  close $file
  set problems [regexp -all -inline -line {^Warning:.*$|^\[WARNING.*$} $log]
  if {[llength $problems] > 0} {
    utl::error FLW 3 "check_setup found problems, see $report_file:\n[join $problems \n]"
  }
}

proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    utl::error FLW 4 "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::report_dir/power_grid_$net.rpt
  }
}

proc hook {path} {
  if {[file exists $path]} {
    puts "hook: source $path"
    uplevel #0 [list source $path]
  } else {
    puts "hook: $path not present, step not run"
  }
}

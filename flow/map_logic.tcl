# Cell mapping by ABC at the clock period, with the synthesis corner's cells and
# the flow's barred cells (yosys -c; sourced by flow/synth.tcl and by the ECO's
# eco/eco_cut_map.tcl, so that both map alike). constraint_file is written here.
proc map_logic {constraint_file} {
  global abc_driver abc_load logic_liberty dont_use_cells clock_period
  set file [open $constraint_file w]
  puts $file "set_driving_cell $abc_driver"
  puts $file "set_load $abc_load"
  close $file
  set liberty_args {}
  foreach file $logic_liberty {
    lappend liberty_args -liberty $file
  }
  set dont_use_args {}
  foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
  }
  abc -D $clock_period -constr $constraint_file {*}$liberty_args {*}$dont_use_args
  opt_clean -purge
}

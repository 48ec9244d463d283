source flow/common.tcl
source flow/pfs/setup.tcl
set thread_count $::env(THREADS)
set_thread_count $thread_count
set start [clock seconds]

read_db $build_dir/5_2_repair.odb
read_timing_views {SS} $place_vts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires already on M1 and M2.
set fillers {}
foreach vt $place_vts {
  set suffix [dict get $vt_suffix $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$suffix FILLER_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect

# names
# A net that shares an instance's name cannot stand in a Verilog netlist. The
# clock trunk's delay cells were once inserted with such nets, which take a
# suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}

# checks
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 50 "$violations placement violations after fill"
}
check_supplies
check_antennas -report_file $report_dir/final_antenna.txt

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/6_final.v

# parasitics for the hand-off and the project's own clock checks
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# stream
# The platform's layer file finds its LEFs from the DEF's folder, so a copy
# under the build folder gets absolute paths to the views that the layout uses.
set lefs [concat [list $tech_lef] [lmap vt $place_vts {cell_lef $vt}] [macro_lef]]
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set technology [regsub {<lef-files>.*?</lef-files>} $technology \
  [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]]
set file [open $build_dir/klayout.lyt w]
puts -nonewline $file $technology
close $file

set layouts [lmap vt $place_vts {
  string cat $platform_dir/gds/asap7sc7p5t_28_ [dict get $vt_suffix $vt] _220121a.gds
}]
# the memories have no layout and stay empty cells, black boxes to the decks
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $layouts " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

set file [open $report_dir/final.txt w]
puts $file [format "fill, checks, views and stream %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
puts $file "nets renamed apart from instances $renamed"
puts $file "fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]"
puts $file "gds [file size $build_dir/6_final.gds] bytes"
close $file

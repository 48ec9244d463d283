source flow/common.tcl
source flow/pfs/setup.tcl
set_thread_count $thread_count

read_physical_views $place_vts
read_timing_views $place_corners $place_vts
read_verilog $build_dir/1_synth.v
link_design $design

read_constraints $sdc_file
check_constraints $report_dir/floorplan_check_setup.txt

source flow/pfs/floorplan.tcl

hook flow/pfs/scan_swap.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

source flow/pfs/pdn.tcl
check_supplies

# report
set file [open $report_dir/floorplan.txt w]
puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $file [format "synthesised cells %.0f um2, macros %.0f um2, utilization target %.2f" $cell_area $macro_area $core_utilization]
puts $file [format "central channel %.2f um, pair channels %.2f um, back gaps %.2f um" $central_channel $pair_channel $back_gap]
puts $file "cell-free channels [llength $channels], rows [llength [$block getRows]], taps [llength [instances_of $tap_cell]]"
foreach inst $macros {
  set box [$inst getBBox]
  puts $file [format "%-48s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $file
report_design_area

write_db $build_dir/2_floorplan.odb

source flow/common.tcl
source flow/pfs/setup.tcl
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb
read_timing_views $place_corners $place_vts
read_constraints $sdc_file
set_parasitic_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# RVT stays out until repair after the clock tree, SLVT until the last setup
# repair below
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL *_ASAP7_75t_R]

# ABC's fanout buffers form long chains of BUFx2 on the wide selects, such as
# the staging-buffer select into 1,664 multiplexers, which no later step
# undoes, so they are removed and repair_design builds trees on placed loads.
remove_buffers
# An input's port buffer drives every flop of its bit, four in the fault
# intake: a BUFx2 there gave 490 ps of slew at a hold cell whose flop then
# missed setup by 292 ps (run 032), so inputs get a BUFx4.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_ports -outputs

# port buffers at their pins
# The placer pulled input buffers up to 190 um from their pins toward their
# loads, so that the port's own net reached them with 0.8 ns of slew at SS
# (run 015). Each port buffer is held beside its pin through global
# placement, which then pulls the port's registers toward it. Holding the
# registers there too left the logic of page_req_ready and of the replay_out
# selects spread along the edges, 235 ps short at placement (run 017). The
# return bus places its own stages.
set block [ord::get_db_block]
set core [$block getCoreArea]
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(clk|aclk|return_bus)} [$bterm getName]] || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] eq "FIRM"} continue
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend held $buffer
}
puts "place: [llength $held] port buffers held beside their pins"

# Timing-driven placement once spent over 25 minutes rebuffering the
# 13,876-pin scan enable and the reset cones. With the scan enable held and
# the placer's resizing kept virtual (real resizing broke the chain stitch),
# it takes about six minutes.
set_dont_touch [get_nets scan_en]
global_placement -density $place_density -pad_left 1 -pad_right 1 \
  -timing_driven -timing_driven_net_reweight_overflow {64 30} \
  -keep_resize_below_overflow 0
unset_dont_touch [get_nets scan_en]
foreach cell $held {
  $cell setPlacementStatus PLACED
}

source flow/pfs/return_bus.tcl
hook flow/pfs/scan_stitch.tcl
source flow/pfs/select_split.tcl


# The half-density keep-outs in front of the pins served global placement.
# The legalizer counts the taps and end caps under them as outside their
# rows, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
# A fanout bound makes repair_design build trees for the wide selects and
# enables, which slew repair alone strings into long chains of repeaters.
set_max_fanout 16 [current_design]
# the sign-off electrical check allows 0.32 ns of slew at SS
set_max_transition 320 [current_design]
repair_design -slew_margin 10

# Legalization after the first repair moves cells up to 75 um, which left
# wires with slews over 1.5 ns (run 010), so the repair runs once more.
detailed_placement -max_displacement {2000 700}
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement -max_displacement {2000 700}

# Sizing and pin swaps only: with buffering moves, repair_timing made no
# progress on the lookup path in 300 iterations and once stopped on an
# internal assertion.
# The scan flops may be sized here, since SDFHx1 to x4 share their pins and
# an x1 drives 20 fF with 160 ps from its clock at SS (run 014a). Each resize
# makes the estimator rebuild the scan enable's 16,000-pin tree, which stalled
# repair_design for over 15 minutes, so only this step may resize them.
# SLVT cells are allowed here too: the worst families were 50 to 80 ps short
# with LVT alone (run 015) and met with 1.1% of the cells in SLVT (run 015a).
# CI places without this repair (PLACE_REPAIR=0) to stay near 20 minutes.
if {$::env(PLACE_REPAIR)} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup,vt_swap,swap" -max_passes 2 -skip_last_gasp
  set_dont_use [get_lib_cells SDFH*]
  detailed_placement -max_displacement {2000 700}
}
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 20 "$violations placement violations"
}

estimate_parasitics -placement
check_constraints $report_dir/place_check_setup.txt
source flow/report.tcl
report_stage place

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

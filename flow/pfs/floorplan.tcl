set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc generate_index {inst pattern} {
  if {![regexp [string cat $pattern {\\?\[(\d+)\\?\]}] [$inst getName] -> index]} {
    utl::error FLW 10 "[$inst getName] has no $pattern index"
  }
  return $index
}

# memories
set lane_memories [dict create]
set header_memory {}
set memories [instances_of fakeram_256x128]
set header_index [tcl::mathfunc::max {*}[lmap inst $memories {generate_index $inst g_macro}]]
foreach inst $memories {
  set index [generate_index $inst g_macro]
  if {$index == $header_index} {
    set header_memory $inst
  } else {
    dict set lane_memories $index $inst
  }
}
set lane_count [dict size $lane_memories]
if {$lane_count != 16 || $header_memory eq ""} {
  utl::error FLW 11 "expected 16 lane memories and a header memory, found $lane_count lanes"
}
set regfiles [lsort -command {apply {{a b} {
  expr {[generate_index $a g_file] - [generate_index $b g_file]}
}}} [instances_of fakeregfile_32x46]]
if {[llength $regfiles] != 6} {
  utl::error FLW 12 "expected 6 register files, found [llength $regfiles]"
}

set memory_master [$header_memory getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

# core from the synthesised area
foreach library [[ord::get_db] getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was fixed at RTL freeze from the area of that netlist at 54%
# utilization; the size the current netlist would give is only reported.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
puts [format "core for this netlist at %.0f%%: %.1f x %.1f um, fixed outline %.3f x %.3f um" \
  [expr {100 * $core_utilization}] [expr {sqrt($core_area / $aspect_ratio)}] \
  [expr {sqrt($core_area / $aspect_ratio) * $aspect_ratio}] {*}$core_size]
lassign $core_size core_width core_height

# The memory row must fit across the core: 17 memories, eight pair channels
# and the central channel at its narrowest.
set row_width [expr {17 * ($memory_width + $site_width) + 8 * $pair_channel + $central_channel_min}]
if {$core_width < $row_width} {
  utl::error FLW 18 "the memory row of $row_width um does not fit the core width of $core_width um"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# memory row
# West to east: lanes 0 to 7, the header, the central channel, lanes 8 to 15.
# Pins are on the west edge in R0, so the western memory of each pair is
# mirrored and the two face a shared channel.
set spare [expr {$core_width - 17 * ($memory_width + $site_width) - 8 * $pair_channel}]
set central_channel [expr {min($spare, $central_channel_max)}]
set back_gap [expr {($spare - $central_channel) / 7.0}]
set row {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend row [dict get $lane_memories $lane]
}
lappend row $header_memory
for {set lane 8} {$lane < 16} {incr lane} {
  lappend row [dict get $lane_memories $lane]
}
set orientations {MY R0 MY R0 MY R0 MY R0 MY MY R0 MY R0 MY R0 MY R0}
set gaps [list $pair_channel $back_gap $pair_channel $back_gap $pair_channel $back_gap $pair_channel \
  $back_gap $central_channel $pair_channel $back_gap $pair_channel $back_gap $pair_channel $back_gap $pair_channel]

set x $core_left
foreach inst $row orientation $orientations gap [concat $gaps 0] {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
  set east [microns [[$inst getBBox] xMax]]
  set x [expr {ceil(($east + $gap) / $site_width - 1e-6) * $site_width}]
}

# register files
# One row of six on the bottom of the logic band, ending above the header
# memory's pin edge, so that the central channel's mouth stays open. Each
# pair is mirrored so that the two pin edges face a shared channel, and pairs
# stand back to back, as in the memory row. The files block M1 to M4, and two
# stacks of three across the middle of the band (run 008) pushed about a
# thousand east-west routes around them: the global routing overflowed by
# 6,446, all in a 16 um column over the stacks. A row 16.8 um high blocks a
# third of that height.
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set band_bottom [expr {$core_bottom + $memory_height + $macro_row_halo}]
set regfile_bottom [expr {ceil($band_bottom / $row_height) * $row_height}]
set regfile_east [microns [[$header_memory getBBox] xMax]]

# The files block M1 to M4, so a file over the pin channel of two memories
# sends their pins north on M5 and M6 through the supply straps: register
# file 1 over the channel of memories 6 and 7 left all 60 of run 032's
# detailed-route violations there. The row is placed from the east, and a
# file that would cover such a channel stands west of it instead.
set memory_pin_channels {}
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
  if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
    lappend memory_pin_channels [list [microns [[$west getBBox] xMax]] [microns [[$east getBBox] xMin]]]
  }
}
set regfile_channels {}
set x_east $regfile_east
foreach inst [lreverse $regfiles] orientation {R0 MY R0 MY R0 MY} gap [list $pair_channel 0 $pair_channel 0 $pair_channel 0] {
  set x [expr {floor(($x_east - $regfile_width) / $site_width) * $site_width}]
  foreach channel $memory_pin_channels {
    lassign $channel left right
    if {$x < $right && $x + $regfile_width > $left} {
      lappend regfile_channels [list $left [expr {$x + $regfile_width}]]
      set x [expr {floor(($left - $regfile_width) / $site_width) * $site_width}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $regfile_bottom] -orientation $orientation
  set west [microns [[$inst getBBox] xMin]]
  if {$gap > 0} {
    lappend regfile_channels [list [expr {$west - $gap}] $west]
  }
  set x_east [expr {$west - $gap}]
}

# macro legality
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [concat $row $regfiles]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      utl::error FLW 13 "$name is off the manufacturing grid"
    }
  }
  if {[microns [$box xMin]] < $core_left - 1e-6 || [microns [$box xMax]] > $core_right + 1e-6 ||
      [microns [$box yMin]] < $core_bottom - 1e-6 || [microns [$box yMax]] > $core_top + 1e-6} {
    utl::error FLW 14 "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 15 "$name has orientation [$inst getOrient], which puts its pins off the M4 tracks"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 16 "[$first getName] overlaps [$second getName]"
    }
  }
}

# channels
# Every gap in the memory row narrower than a tapped row is kept free of
# cells. Its rows are removed as well, so that no tap lands there.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
set memory_top [expr {$core_bottom + $memory_height}]
set channels {}
set edges [list $core_left]
foreach inst $row {
  set box [$inst getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges $core_right
foreach {left right} $edges {
  if {$right - $left > 1e-6 && $right - $left < $cell_channel_min} {
    lappend channels [list $left $core_bottom $right [expr {$memory_top + $macro_row_halo}]]
  }
}
# The pin channels between facing register files are kept free of cells in
# the same way.
set regfile_top [expr {$regfile_bottom + $regfile_height}]
foreach pair $regfile_channels {
  lassign $pair left right
  set channel [list $left [expr {$regfile_bottom - $macro_row_halo}] $right [expr {$regfile_top + $macro_row_halo}]]
  create_blockage -region $channel
  foreach placement_row [$block getRows] {
    set box [$placement_row getBBox]
    if {[microns [$box xMin]] >= $left - $macro_row_halo - 1e-6 && [microns [$box xMax]] <= $right + $macro_row_halo + 1e-6 &&
        [microns [$box yMax]] > [lindex $channel 1] + 1e-6 && [microns [$box yMin]] < [lindex $channel 3] - 1e-6} {
      odb::dbRow_destroy $placement_row
    }
  }
}
foreach channel $channels {
  create_blockage -region $channel
  lassign $channel left bottom right top
  foreach placement_row [$block getRows] {
    set box [$placement_row getBBox]
    if {[microns [$box xMin]] >= $left - $macro_row_halo - 1e-6 && [microns [$box xMax]] <= $right + $macro_row_halo + 1e-6 &&
        [microns [$box yMin]] < $top} {
      odb::dbRow_destroy $placement_row
    }
  }
}

# pins
# Pins are spread evenly over a span and put on the routing tracks of their
# layer, in the order given. place_pin centres a pin on its location, so the
# location lies half a pin depth inside the die edge.
proc spread_pins {names side from to} {
  global block dbu die_width die_height pin_layer_vertical pin_layer_horizontal
  if {$side in {north south}} {
    set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
  } else {
    set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
  }
  # The platform's tracks start 12 nm from the origin, not at the LEF
  # layer's offset, and a pin off its track leaves jogs that break the
  # rect-only and end-of-line rules (run 015).
  set grid [$block findTrackGrid $layer]
  if {$side in {north south}} {
    lassign [$grid getGridPatternX 0] origin lines step
  } else {
    lassign [$grid getGridPatternY 0] origin lines step
  }
  set pitch [microns $step]
  set offset [microns $origin]
  set width [microns [$layer getWidth]]
  set depth [expr {4 * $width}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < $pitch} {
    utl::error FLW 17 "$count pins do not fit on $side between $from and $to um"
  }
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $side {
      north {set location [list $track [expr {$die_height - $depth / 2}]]; set size [list $width $depth]}
      south {set location [list $track [expr {$depth / 2}]]; set size [list $width $depth]}
      west {set location [list [expr {$depth / 2}] $track]; set size [list $depth $width]}
      east {set location [list [expr {$die_width - $depth / 2}] $track]; set size [list $depth $width]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -placed_status
    set position [expr {$position + $step}]
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# north: one lane group above each lane memory, header group in the middle
dict for {lane inst} $lane_memories {
  set box [$inst getBBox]
  set low [expr {48 * $lane}]
  set high [expr {$low + 47}]
  spread_pins [concat [bus_bits fault_in_data $high $low] [bus_bits replay_out_data $high $low]] \
    north [microns [$box xMin]] [microns [$box xMax]]
}
set header_box [$header_memory getBBox]
set header_pins [concat \
  [bus_bits fault_in_data 831 768] {fault_in_valid fault_in_ready fault_in_last} \
  [port_names notify_*] \
  {replay_out_valid replay_out_ready replay_out_last} [bus_bits replay_out_data 831 768]]
spread_pins $header_pins north [microns [$header_box xMin]] [expr {[microns [$header_box xMax]] + $central_channel}]

# south: ports, clocks and resets in the central channel
set south_pins [concat [port_names page_*] {rst_n clk aclk aresetn scan_en} [port_names s_axi_*] \
  [port_names scan_in*] [port_names scan_out*]]
set channel_left [microns [$header_box xMax]]
set channel_right [expr {$channel_left + $central_channel}]
set south_needed [expr {[llength $south_pins] * 2 * [microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]]}]
set south_extra [expr {max(0.0, ($south_needed - $central_channel) / 2)}]
spread_pins $south_pins south [expr {$channel_left - $south_extra}] [expr {$channel_right + $south_extra}]

# west and east: the return bus at the middle of the logic band
set bus_width [llength [port_names return_bus_in*]]
set bus_span [expr {$bus_width * 2 * [microns [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]]}]
set band_middle [expr {($band_bottom + $core_top) / 2}]
set bus_from [expr {$band_middle - $bus_span / 2}]
set bus_to [expr {$band_middle + $bus_span / 2}]
spread_pins [bus_bits return_bus_in [expr {$bus_width - 1}] 0] west $bus_from $bus_to
spread_pins [bus_bits return_bus_out [expr {$bus_width - 1}] 0] east $bus_from $bus_to

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 18 "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

# pin keep-outs
# Half density in front of the dense pin groups leaves the tracks free for
# pin access.
set keep_out_depth [expr {4 * $row_height}]
create_blockage -max_density 50 -region [list $core_left [expr {$core_top - $keep_out_depth}] $core_right $core_top]
create_blockage -max_density 50 -region [list $core_left $bus_from [expr {$core_left + $keep_out_depth}] $bus_to]
create_blockage -max_density 50 -region [list [expr {$core_right - $keep_out_depth}] $bus_from $core_right $bus_to]

# central channel density
# The channel between the header memory and memory 8 carries the header
# memory's pins, the south ports' nets and their buffers. Global placement
# filled it with registers of the replay engine's lane slices that belong to
# memories up to 285 um away; the global route overflowed there and the
# detailed router left 67 of its 90 violations in it (run 031). A fifth of
# the density keeps it for the cells that the ports and the header memory
# need.
set central_left [microns [$header_box xMax]]
set central_right [microns [[[dict get $lane_memories 8] getBBox] xMin]]
create_blockage -max_density 20 -region [list $central_left $core_bottom $central_right \
  [expr {$memory_top + $macro_row_halo}]]
puts [format "central channel keep-out: x %.1f to %.1f um, 20%% density" $central_left $central_right]

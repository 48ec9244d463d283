set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a clock buffer placed at a lower-left corner, fed from input_net, driving a
# new clock net of its own
proc clock_buffer {master name x y input_net net_name} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $input_net
  [$buffer getFirstOutput] connect $net
  return $net
}

# memory clock pins
# The tree builder would put the memories on a macro tree of their own, clocked
# well before the registers. They come off the clock now and are hung on the
# register tree once it is built.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$iterm getName]]]} {
      continue
    }
    lappend memory_clock_pins [list $iterm [$net getName]]
  }
}
if {[llength $memory_clock_pins] == 0} {
  utl::error FLW 30 "no memory clock pins found"
}
foreach entry $memory_clock_pins {
  [lindex $entry 0] disconnect
}

# register tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# leaf split
# A clock gate's registers can lie far apart (a beat slice's hold registers
# span 132 x 117 um), and the tree builder stops its H-tree of such a net at
# 15 sinks a leaf, so leaves of 60 to 160 um gave up to 206 ps of clock slew
# at TT after the tree (sign-off limit 60 ps; run 026 read 252.5 ps after
# routing), while leaves under 50 um read at most 39 ps there (run 029).
# Each leaf wider than that is cut, by halving across its longer side, into
# groups of at most $leaf_span um, and each group but the first gets a copy
# of the leaf's buffer, fed from the same net, so that every register stays
# the same number of buffers from the root. The leaf's own buffer moves to the
# centre of the first group; a copy stands halfway between the leaf buffer's
# first place and its group's centre. With the copies at their groups'
# centres, the wire that the leaf carried moved onto the net above it, and
# port registers on the copies arrived up to 20 ps later (57.9 ps from the
# mean at SS, against 51.3 halfway); with the leaf's own buffer halfway too,
# six register pins kept over 60 ps and setup at global route fell to -95.5 ps.
# A leaf whose registers lie close together but whose buffer the builder left
# far from them (up to 143 um) only has its buffer moved. Buffers that the
# builder chained behind a leaf (its long-wire repair) count as its sinks. A
# net that clocks a clock gate is left as it is: the builder balanced the
# gate's branch on that net's delay, and splitting one such net moved the
# gate's 48 registers 56 ps early.
set leaf_trigger 50.0
set leaf_span 40.0

proc pin_points {iterms} {
  lmap iterm $iterms { list $iterm {*}[location_of $iterm] }
}

proc span_of {points} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_groups {points limit} {
  lassign [span_of $points] width height
  if {[llength $points] < 2 || $width + $height <= $limit} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_groups [lrange $sorted $half end] $limit]
}

proc centre_of {points inst} {
  set box [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set n [llength $points]
  set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double($n) - $box / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 2}]] / double($n) - $height / 2.0)}]
  list $x $y
}

set split_leaves 0
set moved_leaves 0
set split_buffers 0
set split_index 0
set leaf_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set registers 0
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load_master [[[$iterm getInst] getMaster] getName]
    set load_pin [[$iterm getMTerm] getName]
    if {($load_pin eq "CLK" && [regexp {^(DFF|SDF)} $load_master]) || ($load_pin eq "A" && [regexp {^BUF} $load_master])} {
      lappend sinks $iterm
      if {$load_pin eq "CLK"} {
        incr registers
      }
    } else {
      incr other
    }
  }
  if {$other || [llength [$net getBTerms]] || $registers == 0} {
    continue
  }
  lappend leaf_nets [list $inst $net $sinks]
}
foreach entry $leaf_nets {
  lassign $entry inst net sinks
  set points [lsort -index 0 -dictionary [lmap p [pin_points $sinks] {
    list [[lindex $p 0] getName] {*}[lrange $p 1 2] [lindex $p 0]
  }]]
  set points [lmap p $points { list [lindex $p 3] {*}[lrange $p 1 2] }]
  lassign [span_of [concat $points [list [list $inst {*}[location_of [$inst getFirstOutput]]]]]] width height
  if {$width + $height <= $leaf_trigger * $dbu} {
    continue
  }
  set groups [leaf_groups $points [expr {$leaf_span * $dbu}]]
  if {[llength $groups] > 1} {
    incr split_leaves
  } else {
    incr moved_leaves
  }
  set input_net [[$inst getFirstInput] getNet]
  set original_location [$inst getLocation]
  $inst setLocation {*}[centre_of [lindex $groups 0] $inst]
  foreach group [lrange $groups 1 end] {
    lassign [centre_of $group $inst] gx gy
    lassign $original_location ox oy
    set copy_net [clock_buffer [$inst getMaster] clkbuf_split_$split_index \
      [expr {($gx + $ox) / 2}] [expr {($gy + $oy) / 2}] $input_net clknet_split_$split_index]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split_index
    incr split_buffers
  }
}
global_connect
utl::info FLW 35 "leaf split: $split_leaves leaves split ($split_buffers buffers added), $moved_leaves leaf buffers moved to their registers"

# trunk entry
# The tree builder leaves the run from each clock pin up the central channel
# to its root buffer on the port's driver. A buffer at the foot of the channel,
# right above the pin, takes that run over. It goes in after the tree because
# the builder skips any clock net that already has a buffer.
set row_macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] > [[$block getCoreArea] yMin]} {
    continue
  }
  list $inst [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set channel_left 0
set channel_right 0
foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
  if {[lindex $east 1] - [lindex $west 2] > $channel_right - $channel_left} {
    set channel_left [lindex $west 2]
    set channel_right [lindex $east 1]
  }
}
set halo [expr {round($macro_row_halo * $dbu)}]
set entry_low [expr {$channel_left + $halo + 2 * $dbu}]
set entry_high [expr {$channel_right - $halo - 2 * $dbu}]
set entry_y [expr {[[$block getCoreArea] yMin] + [[[lindex [$block getRows] 0] getSite] getHeight]}]

set entry_buffers {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, $entry_low), $entry_high)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($entry_y) / $dbu}]] \
      -buffer_name ${name}_entry -net_name ${name}_trunk
    lappend entry_buffers [[lindex [[$bterm getNet] getITerms] 0] getInst]
  }
}

# memory clocks on the register tree
# Each memory gets its own buffer beside its clock pins, fed from the ungated
# net a few levels above the leaf buffer nearest to it. The memory then clocks
# about two buffer delays ahead of the registers that write it, which saves
# most of the 55 ps of hold at some 3,000 memory inputs, and its read paths
# gain the same time.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst getFirstInput] getNet]
  }
  return 0
}

proc leaf_buffers {port_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || [gated $net]} {
      continue
    }
    set up $net
    while {[driver_of $up] ne "NULL"} {
      set up [[[[driver_of $up] getInst] getFirstInput] getNet]
    }
    if {[lsearch -exact [lmap bterm [$up getBTerms] {$bterm getName}] $port_name] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

set memory_lead_levels 3
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set pins_by_memory [dict create]
set clock_of_memory [dict create]
foreach entry $memory_clock_pins {
  lassign $entry iterm net_name
  dict lappend pins_by_memory [[$iterm getInst] getName] $iterm
  dict set clock_of_memory [[$iterm getInst] getName] $net_name
}

set leaves [dict create]
set hung {}
set index 0
dict for {memory iterms} $pins_by_memory {
  set port_name [dict get $clock_of_memory $memory]
  if {![dict exists $leaves $port_name]} {
    dict set leaves $port_name [leaf_buffers $port_name]
  }
  lassign [location_of [lindex $iterms 0]] x y
  set nearest ""
  set distance inf
  foreach inst [dict get $leaves $port_name] {
    lassign [$inst getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 31 "no ungated leaf buffer of $port_name for $memory"
  }
  set net [[$nearest getFirstInput] getNet]
  for {set level 1} {$level < $memory_lead_levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] getName] in [lmap inst $entry_buffers {$inst getName}]} {
      break
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }

  set memory_net [clock_buffer $buffer_master memory_clock_buffer_$index $x $y $net memory_clock_$index]
  foreach iterm $iterms {
    $iterm connect $memory_net
  }
  lappend hung [list $memory [$net getName] [expr {double($distance) / $dbu}]]
  incr index
}
global_connect

# aclk against clk
# The aclk tree is small and arrives far ahead of clk, which turns every
# crossing between the two into a hold miss. Delay cells ahead of its entry
# buffer bring its mean register arrival up to that of clk at the slow corner.
estimate_parasitics -placement
set ::clock_tree_built 1
set delay_cell HB4xp67_ASAP7_75t_L
set balanced {}
foreach entry $entry_buffers {
  set bterm [lindex [[[$entry getFirstInput] getNet] getBTerms] 0]
  set clock [$bterm getName]
  if {$clock eq "clk"} {
    continue
  }
  lassign [$entry getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival $clock ss]}]
  set first_gap $gap
  set added 0
  set step 0
  while {$added < 20 && $gap > $step / 2} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $delay_cell -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed
    incr added
    set previous $gap
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival $clock ss]}]
    set step [expr {$previous - $gap}]
    if {$step <= 0} {
      utl::error FLW 32 "a delay cell on the $clock trunk moved its gap to clk from $previous to $gap ps"
    }
  }
  lappend balanced [list $clock $added $first_gap $gap]
}

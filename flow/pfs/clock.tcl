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

  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block memory_clock_$index]
  $memory_net setSigType CLOCK
  [$buffer getFirstInput] connect $net
  [$buffer getFirstOutput] connect $memory_net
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

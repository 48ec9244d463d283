# Physical ECO on the frozen final database (openroad eco/eco.tcl)
#
# Applies the edit lists of eco/eco_cones.py (ECO_DIR/eco_cones.tcl) to
# ECO_START, places the new cells near their cones with every frozen cell
# locked, and routes the changed nets incrementally. Writes
# ECO_DIR/5_route.odb, from which flow/final.tcl (BUILD_DIR=ECO_DIR) writes
# the final database, and ECO_DIR/reports/eco.txt.
source flow/common.tcl
source flow/pfs/setup.tcl
set thread_count $::env(THREADS)
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set start [clock seconds]

read_routing_database $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $eco_dir/eco_cones.tcl

# each step's minute, for the log
proc eco_step {name} {
  puts [format "eco step %s at %.1f min" $name [expr {([clock seconds] - $::start) / 60.0}]]
}

proc eco_error {message} {
  utl::error FLW 80 "eco: $message"
}

# an instance or net by its netlist name; the database may hold the name with
# its brackets escaped
proc db_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc db_inst {name} {
  return [db_find Inst $name]
}

proc db_net {name} {
  return [db_find Net $name]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the cells and nets that exist before the edits
set frozen_insts [dict create]
foreach inst [$block getInsts] {
  dict set frozen_insts [$inst getName] [$inst getPlacementStatus]
}
set dead_before 0
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
      if {[load_count [$iterm getNet]] > 0} {
        incr loaded
      }
    }
  }
  if {$outputs > 0 && $loaded == 0} {
    incr dead_before
  }
}

# clock nets: a clock pin is joined to the leaf net nearest to its cell
# below the net that the patch names, through the tree's buffers
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set has_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        set has_sink 1
      } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]] \
          || [string match {HB*} [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$has_sink} {
      set driver [driver_iterm $current]
      if {$driver ne ""} {
        lappend leaves [list $current {*}[[$driver getInst] getLocation]]
      } else {
        lappend leaves [list $current 0 0]
      }
    }
  }
  return $leaves
}

proc nearest_leaf {net inst} {
  lassign [$inst getLocation] x y
  set best $net
  set best_distance 1e18
  foreach entry [clock_leaves $net] {
    lassign $entry leaf nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    eco_error "no master $name"
  }
  return $master
}

eco_step fill_removed
# remove fill; the final stage places it again
remove_fillers

eco_step new_flops
# new flops
set new_insts {}
foreach entry $eco_new_flops {
  lassign $entry name master
  if {[db_inst $name] ne "NULL"} {
    eco_error "new flop $name exists in the start database"
  }
  lappend new_insts [odb::dbInst_create $block [master_of $master] $name]
}
set new_flop_count [llength $new_insts]

# the scan enable of the clock gates, for gates that the patch adds
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}

set touched_nets [dict create]
set ties {}
set flop_nets 0
proc resolve {token inst} {
  set kind [lindex [split $token :] 0]
  set rest [string range $token [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    net {
      set net [db_net $rest]
      if {$net eq "NULL"} {
        eco_error "no net $rest in the start database"
      }
      dict set ::touched_nets [$net getName] 1
      return $net
    }
    new {
      set net [$::block findNet $rest]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $rest]
      }
      return $net
    }
    const {
      set master [expr {$rest eq "1" ? [lindex $::tie_high 0] : [lindex $::tie_low 0]}]
      set pin [expr {$rest eq "1" ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]
      set tie [odb::dbInst_create $::block [master_of $master] "eco_tie_[llength $::ties]"]
      lappend ::ties [list $tie $inst]
      set net [odb::dbNet_create $::block "eco_tie_net_[llength $::ties]"]
      [$tie findITerm $pin] connect $net
      return $net
    }
    flop - pin {
      set colon [string last : $rest]
      set name [string range $rest 0 [expr {$colon - 1}]]
      set pin [string range $rest [expr {$colon + 1}] end]
      set source [db_inst $name]
      if {$source eq "NULL"} {
        eco_error "no instance $name for $token"
      }
      set iterm [$source findITerm $pin]
      if {$iterm eq "NULL"} {
        eco_error "instance $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_q_[incr ::flop_nets]"]
        $iterm connect $net
      }
      dict set ::touched_nets [$net getName] 1
      return $net
    }
    port {
      set bterm [$::block findBTerm $rest]
      if {$bterm eq "NULL"} {
        eco_error "no port $rest"
      }
      dict set ::touched_nets [[$bterm getNet] getName] 1
      return [$bterm getNet]
    }
  }
  eco_error "token $token"
}

# clock pins are joined after placement, at a leaf of the named net
set clock_joins {}
proc join_pin {inst pin token} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[[$inst getMaster] getName] has no pin $pin"
  }
  set master [[$inst getMaster] getName]
  set is_clock [expr {$pin eq "CLK" && ([$iterm getSigType] eq "CLOCK" || [[$inst getMaster] isSequential] \
    || [string match ICG* $master])}]
  if {[string match ICG* $master] && $pin eq "SE" && $::scan_enable ne ""} {
    $iterm connect $::scan_enable
    return
  }
  set net [resolve $token $inst]
  if {$is_clock} {
    lappend ::clock_joins [list $inst $pin $net]
  } else {
    $iterm connect $net
  }
}

foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [master_of $master] $name]
  lappend new_insts $inst
  foreach {pin token} $pins {
    join_pin $inst $pin $token
  }
}

eco_step edits
# edits of flop and memory pins
set old_nets {}
foreach edit $eco_edits {
  lassign $edit name pin token
  set inst [db_inst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  join_pin $inst $pin $token
}

eco_step sweep
# sweep: cells whose outputs no longer reach a load, back from the nets that
# the edits left
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set touched_nets $input 1
    lappend queue $input
  }
}

foreach tie $ties {
  lappend new_insts [lindex $tie 0]
}

# places of the new cells: the mean of their neighbours over the data nets,
# with the frozen cells fixed
set position [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getName] ne $name} {
        lappend list $other_inst
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend list [list [$box xCenter] [$box yCenter]]
    }
  }
  dict set neighbours $name $list
}
lassign [list [[$block getCoreArea] xCenter] [[$block getCoreArea] yCenter]] core_x core_y
foreach inst $new_insts {
  dict set position [$inst getName] [list $core_x $core_y]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach other [dict get $neighbours $name] {
      if {[llength $other] == 2} {
        lassign $other x y
      } elseif {[dict exists $position [$other getName]]} {
        lassign [dict get $position [$other getName]] x y
      } else {
        lassign [$other getLocation] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position $name [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

eco_step clock_pins
# clock pins, at the leaf nearest to their cell
foreach join $clock_joins {
  lassign $join inst pin net
  set leaf [nearest_leaf $net $inst]
  [$inst findITerm $pin] connect $leaf
  dict set touched_nets [$leaf getName] 1
}
global_connect

eco_step legalise
# legalise the new cells alone
source flow/legalise.tcl
proc is_frozen {inst} {
  return [dict exists $::frozen_insts [$inst getName]]
}
set violations [legalise_holding is_frozen]
if {$violations > 0} {
  eco_error "$violations placement violations after the ECO"
}

eco_step wires
# route: the changed nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
      dict set touched_nets [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
}
eco_step global_route
# The guides come from a global route of the whole design, with the terms
# and capacities of the global-route stage (flow/grt.tcl); the wires of the
# unchanged nets stay. The incremental route is not used: the global-route
# stage leaves overflow for the detailed router, and the incremental route
# went on working at it. With its defaults it had not ended after 55 minutes
# (run 022's database); with three congestion iterations and congestion
# allowed, not after 35 (run 023's), where a whole route takes 14.
source flow/grt_layers.tcl
global_route -congestion_iterations 10 -allow_congestion -verbose
set place_minutes [expr {([clock seconds] - $start) / 60.0}]
# ECO_DETAILED_ROUTE=0 stops after the global route, for a trial of the
# edits beside another routing run
if {[info exists ::env(ECO_DETAILED_ROUTE)] && $::env(ECO_DETAILED_ROUTE) == 0} {
  set drc_count "not routed (ECO_DETAILED_ROUTE=0)"
} else {
  source flow/reroute.tcl
  lassign [route_changed_nets $report_dir/eco_route_drc.rpt $::env(ROUTE_PASSES)] route_rounds drc_count
}
global_connect
write_db $build_dir/5_route.odb
# parasitics for the repair stage (flow/repair.tcl), as the route stage writes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef

set file [open $report_dir/eco.txt w]
puts $file "start $::env(ECO_START)"
puts $file "new flops $new_flop_count"
puts $file "cells added [llength $new_insts]"
puts $file "cells removed [llength $removed]"
puts $file "clock pins joined again [llength $clock_joins]"
puts $file "cells without a load before the ECO $dead_before (left as they are)"
puts $file "nets routed again $rerouted"
puts $file [format "edits and placement %.1f min, total %.1f min" $place_minutes \
  [expr {([clock seconds] - $start) / 60.0}]]
puts $file "detailed route violations $drc_count"
if {[info exists route_rounds]} {
  puts $file "detailed route rounds $route_rounds"
}
close $file
set file [open $report_dir/eco_removed.txt w]
puts $file [join $removed \n]
close $file

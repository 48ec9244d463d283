namespace eval scan {}

proc scan::is_buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# data pins of flops reached from a net through buffers and inverters
proc scan::flop_pins_from {net pin_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_buffer $master]} {
        set out [[$iterm getInst] getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      } elseif {[[$iterm getMTerm] getName] eq $pin_name && [regexp {^(DFF|SDF)} [$master getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

proc scan::net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# a net driven only by a tie-low cell
proc scan::tied_low {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# the steps run in a lambda, so that their variables stay out of the flow's global scope
apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[llength [$block getModInsts]]} {
    error "scan_swap: the database is hierarchical; the swap rewires a flat netlist only"
  }

  # first stages of the reset synchronisers
  set first_stages {}
  foreach port {rst_n aresetn} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_swap: reset port $port not found" }
    set stages [flop_pins_from [$bterm getNet] D]
    if {[llength $stages] != 1} {
      error "scan_swap: $port reaches [llength $stages] flops, expected one synchroniser first stage"
    }
    lappend first_stages [[lindex $stages 0] getName]
  }

  # scan enable
  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL"} { error "scan_swap: no scan_en port" }
  set scan_enable_net [$scan_enable getNet]
  if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
  }

  # sequential cells
  set plain {}
  set kept {}
  set gates 0
  set unexpected {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(.+)$} $master -> vt]} {
      if {[$inst getName] in $first_stages} {
        lappend kept [$inst getName]
      } else {
        lappend plain [list $inst $vt]
      }
    } elseif {[regexp {^ICG} $master]} {
      # gates that synthesis added for shared enables come with SE tied low
      set test_net [net_of $inst SE]
      if {$test_net ne $scan_enable_net && [tied_low $test_net]} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $scan_enable_net
        set test_net $scan_enable_net
      }
      if {$test_net ne $scan_enable_net} {
        lappend unexpected "[$inst getName] ($master, SE not on scan_en)"
      }
      incr gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend unexpected "[$inst getName] ($master)"
    }
  }
  if {[llength $unexpected]} {
    error "scan_swap: [llength $unexpected] sequential cells the swap does not handle, first: [lrange $unexpected 0 4]"
  }

  # swap
  # swapMaster refuses masters with other pin counts (ODB-0045), so each flop is rebuilt under its own name.
  set by_vt [dict create]
  foreach entry $plain {
    lassign $entry inst vt
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx1_ASAP7_75t_$vt" }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set region [$inst getRegion]
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    if {![dict exists $nets QN]} {
      set net [odb::dbNet_create $block "${name}_scan_qn"]
      [$flop findITerm QN] connect $net
      dict set nets QN $net
    }
    [$flop findITerm SE] connect $scan_enable_net
    # SI rides on the flop's own QN until the chains are stitched, so placement sees no shared tie net
    [$flop findITerm SI] connect [dict get $nets QN]

    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    if {$group ne "NULL"} { $group addInst $flop }
    if {$region ne "NULL"} { $region addInst $flop }
    if {$dont_touch} { $flop setDoNotTouch 1 }
    dict incr by_vt $vt
  }

  puts "scan_swap: [llength $plain] flops to SDFHx1 ([join [lmap {vt count} $by_vt {list $vt $count}] {, }])"
  puts "scan_swap: [llength $kept] synchroniser first stages kept plain: [join $kept {, }]"
  puts "scan_swap: $gates clock gates, SE on scan_en"
} scan}

# return bus stages
# The first stage goes beside its input pins at the west edge and the second
# beside its output pins at the east edge, three flops a row, so that each
# port path is short and the run across the block is one register to register
# path. Placement regions for them made the global placer diverge (GPL-0305).
apply {{} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set moved 0
  set followed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_return_bus\.west_stage_reg\\?\[(\d+)\\?\]$} $name -> bit]} {
      set port return_bus_in\[$bit\]
      set side west
    } elseif {[regexp {^(?:u_return_bus\.east_stage_reg|return_bus_out_reg)\\?\[(\d+)\\?\]$} $name -> bit]} {
      set port return_bus_out\[$bit\]
      set side east
    } else {
      continue
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "return_bus: no port $port" }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
    set width [[$inst getMaster] getWidth]
    set column [expr {$bit % 3}]
    if {$side eq "west"} {
      set x [expr {[$core xMin] + 4 * $site_width + $column * ($width + 2 * $site_width)}]
    } else {
      set x [expr {[$core xMax] - 4 * $site_width - ($column + 1) * ($width + 2 * $site_width)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved

    # The port's buffer and any inverter between it and the flop stay where
    # global placement left them, up to 340 um away (run 012b), so they follow.
    set net [$bterm getNet]
    for {set step 0} {$step < 4} {incr step} {
      set next {}
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {$side eq "east" && [$iterm isOutputSignal]} { set next $other }
        if {$side eq "west" && [$iterm isInputSignal] && [llength [$net getITerms]] == 1} { set next $other }
      }
      if {$next eq {}} break
      $next setLocation $x $y
      $next setPlacementStatus PLACED
      set net {}
      foreach iterm [$next getITerms] {
        if {$side eq "east" && [$iterm isInputSignal]} { set net [$iterm getNet] }
        if {$side eq "west" && [$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
      if {$net eq {} || $net eq "NULL"} break
      incr followed
    }
  }
  if {$moved != 1152} {
    error "return_bus: placed $moved stage flops, expected 1152"
  }
  puts "return_bus: 576 flops beside the west pins, 576 beside the east pins, $followed buffers and inverters with them"
}}

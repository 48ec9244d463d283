# Timing repair on the routed database (openroad flow/repair.tcl)
#
# Reads 5_route.odb with the parasitics that the route stage extracted, at
# SS, TT and FF, and repairs setup (functional mode, scan_en low) first by
# threshold-voltage swaps alone, which change no wire, then by sizing and pin
# swaps if setup still fails. Hold is repaired in both modes by the resizer's
# buffers, and the endpoints that it leaves get a delay cell at the pin.
# New and resized cells are legalised with every other cell locked, the nets
# whose pins changed or that touch a new or resized cell are routed again
# (global route of the unwired nets, then the detailed router on the saved
# wires), and the design is extracted once more. Writes 5_2_repair.odb and
# .spef, and reports/repair.txt with the figures before and after.
source flow/common.tcl
source flow/pfs/setup.tcl
set thread_count $::env(THREADS)
set_thread_count $thread_count
set start [clock seconds]

proc repair_step {name} {
  puts [format "repair step %s at %.1f min" $name [expr {([clock seconds] - $::start) / 60.0}]]
}

# database, views at the three sign-off corners, constraints with the scan
# enable free (each mode is set below by case analysis)
read_db $build_dir/5_route.odb
read_timing_views {SS TT FF} $place_vts
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitic_rc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# global route
# The global router routes only the nets that have no wires, so here it
# routes none; it is started because the resizer reports each change to it,
# and crashed in its first move on run 023 with the router not started. The
# resizer keeps the extracted parasitics of a net until it changes it, and
# then takes the global router's route of the net.
repair_step global_route
source flow/grt_layers.tcl
global_route -congestion_iterations 10 -allow_congestion -verbose

# The flow's extraction and sign-off's read the same -174.7 ps of setup at SS
# on run 023, so the threshold-voltage rounds, judged on that extraction,
# need only a small margin. Hold repair adds cells whose nets are timed on
# global routes until they are routed again.
set setup_margin 10
set hold_margin 5

# slack at the three corners in functional mode (scan_en low), and hold in
# shift mode (scan_en high); setup in shift mode is timed by its own
# constraints at a tenth of the rate, which this stage does not read
proc mode_figures {} {
  set figures {}
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach corner {ss tt ff} {
      if {$mode eq "func"} {
        set setup [list [format %.1f [sta::worst_slack -max -corner $corner]] \
          [format %.1f [sta::total_negative_slack -max -corner $corner]]]
      } else {
        set setup {- -}
      }
      dict set figures $mode $corner [concat $setup \
        [sta::worst_slack -min -corner $corner] \
        [sta::total_negative_slack -min -corner $corner]]
    }
    unset_case_analysis [get_ports scan_en]
  }
  return $figures
}
repair_step figures_before
set before [mode_figures]

# cells and nets before repair, to find what it changed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# setup in functional mode, by threshold-voltage swaps
# The kit's LVT, RVT and SLVT cells share one layout apart from the implant
# layers (every macro of the three LEFs compared), so a swap changes no pin,
# no placement and no wire, and the route stage's extraction still holds
# for every net. The resizer times a net that it has touched on its global
# route (150 ps kinder on run 023's failing paths), so after each round the
# extracted parasitics are read again and the round is judged on them.
repair_step setup_vt
proc func_setup_ss {} {
  set_case_analysis 0 [get_ports scan_en]
  set wns [sta::worst_slack -max -corner ss]
  unset_case_analysis [get_ports scan_en]
  return $wns
}
proc read_route_spef {} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::build_dir/5_route.spef
  }
}
set vt_rounds_done 0
set vt_wns {}
set setup_stop ""
for {set round 1} {$round <= 3} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  if {[catch {repair_timing -setup -sequence "vt_swap" -setup_margin $setup_margin -skip_last_gasp -verbose} message]} {
    lappend setup_stop "threshold-voltage round $round: $message"
  }
  unset_case_analysis [get_ports scan_en]
  read_route_spef
  incr vt_rounds_done
  lappend vt_wns [format %.1f [func_setup_ss]]
  puts "threshold-voltage round $round: SS setup WNS [lindex $vt_wns end] ps on the route's parasitics"
  if {[lindex $vt_wns end] >= 0} {
    break
  }
  # a round that gains less than 1 ps ends the swaps (run 026: round 2 gained
  # nothing in 8 minutes)
  if {$round > 1 && [lindex $vt_wns end] - [lindex $vt_wns end-1] < 1.0} {
    break
  }
}

# setup by sizing and pin swaps, only where the swaps were not enough
# Those moves keep each net's pins but change footprints, so their cells are
# legalised and their nets routed again below. Buffering, cloning and buffer
# removal rebuild a net from its global route and are left out.
set sizing_rounds 0
if {[func_setup_ss] < 0} {
  repair_step setup_sizing
  incr sizing_rounds
  set_case_analysis 0 [get_ports scan_en]
  if {[catch {repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin -skip_last_gasp -verbose} message]} {
    lappend setup_stop "sizing: $message"
  }
  unset_case_analysis [get_ports scan_en]
}
set setup_stop [join $setup_stop "; "]

# slew and capacitance
# Run 025b's route left 175 load pins above Liberty's 320 ps at SS (up to
# 716 ps at replay-buffer lane flops): nets that the global-route stage's
# repair had judged on placement estimates and that the router then ran
# longer. The resizer buffers them on placement estimates, which it also
# takes for the nets it makes (with the router's routes it stalled at the
# global-route stage); nets it leaves unchanged keep the route's extraction.
# It runs after the setup rounds, since those read the route's SPEF again,
# which no longer fits a net once it is split. A net whose load still sees
# more than the limit then gets a buffer halfway between its driver and
# those loads, which it drives.
repair_step slew
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
set slew_buffer_master BUFx4f_ASAP7_75t_L
set slew_buffers 0
# load pins above the slew limit at any corner, from the timer's report
proc slew_violators {} {
  set path $::report_dir/repair_slew.txt
  report_check_types -max_slew -violators -digits 1 > $path
  set file [open $path]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 63 "slew report line not read: $line"
    }
  }
  close $file
  return [lsort -unique $pins]
}
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slew_loads [dict create]
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict lappend slew_loads [$net getName] $name
}
dict for {net_name pins} $slew_loads {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [iterm_centre $driver] dx dy
  set lx 0
  set ly 0
  foreach name $pins {
    lassign [iterm_centre [sta::sta_to_db_pin [get_pins $name]]] x y
    incr lx $x
    incr ly $y
  }
  set count [llength $pins]
  set x [expr {($dx + $lx / $count) / 2}]
  set y [expr {($dy + $ly / $count) / 2}]
  insert_buffer -buffer_cell $slew_buffer_master -load_pins [get_pins $pins] \
    -buffer_name repair_slew_$slew_buffers -net_name repair_slew_net_$slew_buffers
  # the new buffer drives the loads' net; the command may append a number
  # to the names given, so the cell is found from a load
  set load_net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
  set buffer ""
  foreach iterm [$load_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $slew_buffer_master} {
    utl::error FLW 64 "the slew buffer on $net_name was not found"
  }
  $buffer setLocation $x $y
  incr slew_buffers
}
set slew_left [llength [slew_violators]]
puts "slew: $slew_buffers buffers halfway along nets, $slew_left load pins still above the limit on the resizer's estimates"

# hold in each mode; a setup miss that hold repair would make is refused
# Run 026 repaired hold on placement estimates (left by the slew step): a delay
# cell then judged its setup cost on an estimate of its new net far shorter
# than the routed net, and input-port paths into lane and return-bus flops
# failed setup by up to 198 ps after routing. Hold repair therefore times the
# nets that it makes on their global routes, and keeps a setup margin.
set hold_setup_margin 40
# The slew step's nets were made on placement estimates and have neither wires
# nor global routes. Inserting a hold cell on them with the global router as
# the parasitics source crashed in the router's record of changed nets (signal
# 11 in addDirtyNet, run 034, after 190 hold iterations), so they are routed
# globally first; the other nets keep their wires and are left alone.
repair_step global_route_slew_nets
global_route -congestion_iterations 10 -allow_congestion -verbose
est::set_parasitics_src global_routing
set hold_stop ""
foreach {mode value} {func 0 shift 1} {
  repair_step hold_$mode
  set_case_analysis $value [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose} message]} {
    lappend hold_stop "$mode: $message"
    puts "hold repair stopped in $mode mode: $message"
  }
  unset_case_analysis [get_ports scan_en]
}

# delay cells at the hold endpoints that the resizer leaves (RSZ-0064)
# On run 023 these were scan inputs of first flops of chains, clocked 100 ps
# after the port's reference register, with 300 ps of setup slack. In each
# of up to three rounds, every such pin gets one delay cell in front of it
# while its setup slack, the worse of the two modes, stays above 100 ps (the
# cell's delay and a margin). Each change of case analysis times the whole
# design again (about 20 s here), so each round changes the mode four times,
# not four times a pin.
repair_step hold_delay_cells
set delay_master HB4xp67_ASAP7_75t_R
set delay_cells 0
set delay_left [dict create]
# pin -> {hold setup} in ps, the worse of the two modes, for every endpoint
# that misses hold in either mode
proc hold_endpoints {} {
  set names {}
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    unset_case_analysis [get_ports scan_en]
  }
  set figures [dict create]
  foreach name [lsort -unique $names] {
    dict set figures $name {1e6 1e6}
  }
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach name [dict keys $figures] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      lassign [dict get $figures $name] hold setup
      foreach {kind slack} [list hold [get_property $pin slack_min] setup [get_property $pin slack_max]] {
        if {$slack ne "" && $slack < [set $kind]} {
          set $kind $slack
        }
      }
      dict set figures $name [list $hold $setup]
    }
    unset_case_analysis [get_ports scan_en]
  }
  return $figures
}
for {set round 1} {$round <= 3} {incr round} {
  set figures [hold_endpoints]
  set inserted 0
  dict for {name figure} $figures {
    lassign $figure hold setup
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      # an output port: no cell pin to put a delay cell in front of
      dict set delay_left $name "port"
      continue
    }
    if {$hold >= 0} {
      continue
    }
    if {$setup < 100} {
      dict set delay_left $name "hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
      continue
    }
    insert_buffer -buffer_cell $delay_master -load_pins $pin \
      -buffer_name repair_delay_$delay_cells -net_name repair_delay_net_$delay_cells
    incr delay_cells
    incr inserted
  }
  puts "delay-cell round $round: [dict size $figures] hold endpoints, $inserted delay cells"
  if {$inserted == 0} {
    break
  }
}
# what is left after the last round
dict for {name figure} [hold_endpoints] {
  lassign $figure hold setup
  if {$hold < 0 && ![dict exists $delay_left $name]} {
    dict set delay_left $name "hold [format %.1f $hold] ps"
  }
}
puts "delay cells inserted: $delay_cells; hold endpoints left: [dict size $delay_left]"

# slew and capacitance again, for the nets that hold repair and the delay
# cells made
# Run 026's sign-off found 114 load pins above the slew limit at SS, the worst
# (614.7 ps) at the input of a delay cell put at the end of a long net: those
# nets were made after the slew step above. The same repair, on the same
# estimates, now runs once more; it buffers only nets above the limit.
repair_step slew_after_hold
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
set slew_left_after_hold [llength [slew_violators]]
puts "slew after hold repair: $slew_left_after_hold load pins above the limit on the resizer's estimates"

# what changed: new cells, and cells whose footprint changed; a cell whose
# master changed only in threshold voltage keeps its layout
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed_insts {}
set new_count 0
set resized_count 0
set vt_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed_insts $inst
    incr new_count
  } elseif {[dict get $masters $name] ne $master} {
    if {[vt_base [dict get $masters $name]] eq [vt_base $master]} {
      incr vt_count
    } else {
      lappend changed_insts $inst
      incr resized_count
    }
  }
}
set removed_count 0
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_count
  }
}

# legalise the new and resized cells alone
repair_step legalise
set changed [dict create]
foreach inst $changed_insts {
  dict set changed [$inst getName] 1
}
source flow/legalise.tcl
proc is_unchanged {inst} {
  return [expr {![dict exists $::changed [$inst getName]]}]
}
set violations [legalise_holding is_unchanged]
if {$violations > 0} {
  utl::error FLW 60 "$violations placement violations after repair"
}

# every net whose pins changed, or that touches a new or resized cell, loses
# its wires and is routed again
# Run 024 also routed again the nets of every cell within 1 um of a changed
# one (3,544 cells), and the router's first pass then left 56,364
# violations, nearly a route from scratch; the DRT-1231 rounds below serve
# the neighbours instead.
repair_step wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  set again [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$again} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set again 1
        break
      }
    }
  }
  if {$again} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}

# The guides come from a second global route of the whole design, on the
# stage's terms. The incremental route is not used: the global-route stage
# leaves overflow for the detailed router, and an incremental route on run
# 023's final database, with 8,537 changed nets and three congestion
# iterations, had not ended after 35 minutes, where a whole route takes 14.
repair_step global_route_again
global_route -congestion_iterations 10 -allow_congestion -verbose
# the detailed router on the saved wires, with rounds after DRT-1231
source flow/reroute.tcl
repair_step detailed_route
lassign [route_changed_nets $report_dir/repair_drc.rpt $::env(ROUTE_PASSES)] route_rounds drc_count
global_connect
repair_step write
write_db $build_dir/5_2_repair.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_repair.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/5_2_repair.spef
}
set after [mode_figures]

set file [open $report_dir/repair.txt w]
puts $file [format "repair and routing %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
puts $file "margins: setup $setup_margin ps, hold $hold_margin ps, setup kept by hold repair $hold_setup_margin ps"
puts $file "setup repair [expr {$setup_stop eq "" ? "ended" : "stopped: $setup_stop"}]"
puts $file "threshold-voltage rounds $vt_rounds_done, SS setup WNS after each on the route's parasitics: [join $vt_wns {, }] ps"
puts $file "sizing rounds $sizing_rounds"
puts $file "slew: buffers halfway along nets $slew_buffers; load pins above the limit after them, on the resizer's estimates, $slew_left"
puts $file "slew after hold repair and delay cells: load pins above the limit, on the resizer's estimates, $slew_left_after_hold"
puts $file "hold repair [expr {$hold_stop eq "" ? "ended" : "stopped: [join $hold_stop {; }]"}]"
puts $file "cells added $new_count, resized $resized_count, threshold voltage swapped $vt_count, removed $removed_count"
puts $file "delay cells at hold endpoints $delay_cells; hold endpoints left [dict size $delay_left]: [join [lmap {name why} $delay_left {string cat $name " (" $why ")"}] {; }]"
puts $file "nets routed again $rerouted"
puts $file "detailed route rounds $route_rounds"
puts $file "detailed route violations $drc_count"
puts $file "\nworst and total slack, ps: setup WNS, setup TNS, hold WNS, hold TNS"
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    puts $file [format "%-5s %s before %8s %10s %8.1f %10.1f" $mode $corner {*}[dict get $before $mode $corner]]
    puts $file [format "%-5s %s after  %8s %10s %8.1f %10.1f" $mode $corner {*}[dict get $after $mode $corner]]
  }
}
close $file
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/repair_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/repair_paths.txt

# Detailed routing of the nets that lost their wires, on a routed database
# (sourced by flow/repair.tcl and eco/eco.tcl).
#
# The router stops with DRT-1231 at a pin that has no access point, also on
# nets that the edits did not touch (a cell beside a new or moved one). The
# nets of that pin's cell then lose their wires, the global router routes
# them, and the detailed router starts again, at most twice. Any other stop
# is an error (FLW 62). Returns {rounds violations}.
proc route_changed_nets {drc_report passes} {
  set block [ord::get_db_block]
  set rounds 0
  while {1} {
    incr rounds
    puts "detailed route round $rounds"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report \
      -droute_end_iter [expr {$passes - 1}] -save_guide_updates -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$rounds < 3 && [regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst ne "NULL"} {
        puts "detailed route round $rounds: the nets of $name lose their wires"
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        global_route -congestion_iterations 10 -allow_congestion
        continue
      }
    }
    utl::error FLW 62 "detailed route stopped in round $rounds: $message"
  }
  return [list $rounds [detailed_route_num_drvs]]
}

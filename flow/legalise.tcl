# Legalisation with most cells held, shared by the repair and ECO stages
# (sourced by flow/repair.tcl and eco/eco.tcl).
#
# Each placed cell for which the command prefix `held` returns 1 is LOCKED
# around detailed_placement and PLACED again after it, so that only the
# other cells move. Returns the count of placement violations left.
proc legalise_holding {held} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [{*}$held $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [check_placement -verbose]
}

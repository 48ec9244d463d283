foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_macro\\?\[3\\?\]} [$inst getName]]} {
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    puts "[$inst getName] turned to [$inst getOrient]"
  }
}

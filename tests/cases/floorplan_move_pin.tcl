set bterm [[ord::get_db_block] findBTerm notify_valid]
set box [$bterm getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] 0 [expr {$x + 12}] 96
$pin setPlacementStatus PLACED
puts "notify_valid moved to the south edge"

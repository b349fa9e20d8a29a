# Known-bad case for the top floorplan check: one channel too wide, one instance turned the wrong
# way and one decoder pin on the south edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set moved [$block findInst u_merger_3]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] + 2 * $dbu}] [lindex $location 1]

set turned [$block findInst u_merger_5]
$turned setPlacementStatus PLACED
$turned setOrient R0

set bterm [$block findBTerm {dec_valid[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {300 * $dbu}] 0 [expr {300 * $dbu + 100}] [expr {2 * $dbu}]
$bpin setPlacementStatus PLACED

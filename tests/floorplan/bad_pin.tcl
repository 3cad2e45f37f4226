# moves ing_valid from the north edge to the east edge of a placed partition
read_db $::env(CHECK_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm ing_valid]

foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
}

set bpin [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $height}] $y [$die xMax] [expr {$y + $width}]
$bpin setPlacementStatus PLACED
write_db $::env(CHECK_OUT)

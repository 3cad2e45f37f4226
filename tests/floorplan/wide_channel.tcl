# moves u_part1 east until the channel to u_part0 is 13 um wide
read_db $::env(CHECK_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west [[$block findInst u_part0] getBBox]
set east [$block findInst u_part1]
set gap [expr {[[$east getBBox] xMin] - [$west xMax]}]
set shift [expr {13 * $units - $gap}]
set location [$east getLocation]
$east setPlacementStatus PLACED
$east setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
$east setPlacementStatus FIRM
write_db $::env(CHECK_OUT)

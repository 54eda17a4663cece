# Lane database with rx_fclk moved to the north edge

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move the pin shape to the middle of the north edge
set bpin [lindex [[$block findBTerm rx_fclk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
write_db $::env(CHECK_BAD_DB)
puts "bad_pin_side: wrote $::env(CHECK_BAD_DB)"

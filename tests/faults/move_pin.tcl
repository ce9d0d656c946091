# Deliberate test bug: moves the so_valid pin from the east edge to the west edge
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm so_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
write_db $::env(DAMAGE_DB)
puts "moved so_valid to the west edge"
exit

# deliberate test bug: two neighbouring north-edge pins trade places

set database build/djc_top/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

# Swap the shapes of hit_data[0] and hit_data[1]
set shapes {}
foreach name {hit_data[0] hit_data[1]} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach {bpin layer x1 y1 x2 y2} $shapes {
  odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
}
lassign $shapes first layer1 ax1 ay1 ax2 ay2 second layer2 bx1 by1 bx2 by2
odb::dbBox_create $first $layer2 $bx1 $by1 $bx2 $by2
odb::dbBox_create $second $layer1 $ax1 $ay1 $ax2 $ay2
puts "swapped hit_data\[0\] and hit_data\[1\]"
write_db $database

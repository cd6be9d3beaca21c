# deliberate test bug: the lane 0 table macro is turned so its pins face north

set database build/djc_top/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

# Mirror the first lane 0 macro in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {lane[^0-9.]*0} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "turned [$inst getName] to MX"
    break
  }
}
write_db $database

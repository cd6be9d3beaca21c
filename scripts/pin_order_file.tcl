# North-edge pin order file

# Writes the hand-off file of the north-edge pins, read from the layout, and
# checks each row against the order and pitch that the specification gives.
source scripts/north_pin_order.tcl
set database $::env(DATABASE)
set output $::env(OUTPUT)

if {![file isfile $database]} {
  puts "pin order: FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Read each pin's centre from the layout
set rows {}
set faults 0
set index 0
foreach name [north_pin_order] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    puts "pin order: $name has no single pin"
    incr faults
    incr index
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set layer [[$box getTechLayer] getName]
  set expected [north_pin_x $die_width $index]
  if {abs($x - $expected) > 0.005 || abs($top - $die_height) > 0.005 || $layer ne [north_pin_layer]} {
    puts [format "pin order: %s at x %.3f on %s, expected x %.3f on %s at the north edge" \
      $name $x $layer $expected [north_pin_layer]]
    incr faults
  }
  lappend rows [format "%d,%s,%.3f,%s" $index $name $x $layer]
  incr index
}

# Write the file
set file [open $output w]
puts $file "# North-edge pins of djc_top, west to east, read from the layout."
puts $file [format "# Die %.2f x %.2f um; x is the pin centre in um from the die's west edge." $die_width $die_height]
puts $file "index,pin,x_um,layer"
puts $file [join $rows \n]
close $file
puts "pin order: wrote $output with [llength $rows] pins"

if {$faults} {
  puts "pin order: FAIL: $faults pins differ from the specified order"
  exit 1
}
puts "pin order: PASS"

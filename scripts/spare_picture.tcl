# Layout picture with the spare groups marked

set database $::env(DATABASE)
set output $::env(OUTPUT)
if {![file readable $database]} {
  puts "spare picture: FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Box each group's cells
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $group $corners
}
if {[dict size $boxes] == 0} {
  puts "spare picture: FAIL: no spare cell in $database"
  exit 1
}

# Mark each group with an obstruction on TopMetal2, which the picture draws
# with the wiring hidden. The obstructions live only in this session.
set layer [[ord::get_db_tech] findLayer TopMetal2]
dict for {group corners} $boxes {
  lassign $corners x0 y0 x1 y1
  set margin 4000
  odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
set options {}
foreach net {Signal Power Ground Clock} {
  lappend options -display_option [list Nets/$net false]
}
save_image -resolution 2.0 {*}$options $output
puts "spare picture: wrote $output with [dict size $boxes] groups marked"

# Picture of release 1.1's patch

set database $::env(DATABASE)
set picture $::env(PICTURE)
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Highlight the patch's cells
# The counter and its read terms go in the first group, the new clock and
# reset leaves in the second.
set xs {}
set ys {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match regs.jet_count_unit.* $name] || [string match regs.jet_read* $name]
      || [string match regs.select_jet_count* $name]} {
    set group 0
  } elseif {[string match jet_count_* $name]} {
    set group 1
  } else {
    continue
  }
  gui::highlight_inst $name $group
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  incr count
}
if {$count == 0} {
  error "picture: no cell of the patch in $database"
}
puts "picture: $count cells of the patch highlighted"

# Show cells and the clock nets, without the signal wires
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}
set margin [expr {60 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -resolution 1.2 $picture
puts "picture: wrote $picture of the area [format {%.0f %.0f %.0f %.0f} {*}$area] um"

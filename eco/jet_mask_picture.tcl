# Picture of the mask's spares and wires

set database $::env(DATABASE)
set picture $::env(PICTURE)
set nets_file $::env(CHANGED_NETS)
foreach path [list $database $nets_file] {
  if {![file readable $path]} {
    error "picture: cannot read $path"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Highlight the used spares
set xs {}
set ys {}
set count 0
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst spare_function] eq "NULL"} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  incr count
}
if {$count == 0} {
  error "picture: no used spare in $database"
}

# Highlight the changed nets, tie nets aside
set channel [open $nets_file]
set names [split [string trim [read $channel]] "\n"]
close $channel
set shown 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $database"
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    continue
  }
  gui::highlight_net $name 1
  incr shown
}
puts "picture: $count used spares and $shown nets highlighted"

# Show the highlights over the cells, without fill and the other wires
foreach net {Signal Power Ground Clock} {
  gui::set_display_controls "Nets/$net" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
set margin [expr {40 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -resolution 1.0 $picture
puts "picture: wrote $picture of the area [format {%.0f %.0f %.0f %.0f} {*}$area] um"

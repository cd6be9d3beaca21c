# Picture of lane 0's SRAM edge with its antenna diodes and tie cells marked
#
# Each diode and tie cell on a net of the SRAM (flow/diodes.tcl) is boxed by
# an obstruction on TopMetal2, which the picture draws with the wiring
# hidden. The obstructions live only in this session.

set database $::env(DATABASE)
set output $::env(OUTPUT)
if {![file readable $database]} {
  puts "diode picture: FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_lane\\?\[0\\?\]} [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq {}} {
  puts "diode picture: FAIL: no SRAM of lane 0 in $database"
  exit 1
}

# Mark the diodes and tie cells on the SRAM's nets and on the nets that its
# outputs drive
set layer [[ord::get_db_tech] findLayer TopMetal2]
set marked 0
foreach iterm [$sram getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]
        && !([string match sg13g2_tie* [[$inst getMaster] getName]] && [$iterm isInputSignal])} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr marked
  }
}
if {$marked == 0} {
  puts "diode picture: FAIL: no diode or tie cell on the SRAM's nets"
  exit 1
}

set box [$sram getBBox]
set area [list [expr {([$box xMin] - 10 * $dbu) / double($dbu)}] [expr {([$box yMin] - 70 * $dbu) / double($dbu)}] \
  [expr {([$box xMax] + 10 * $dbu) / double($dbu)}] [expr {([$box yMin] + 15 * $dbu) / double($dbu)}]]
set options {}
foreach net {Signal Power Ground Clock} {
  lappend options -display_option [list Nets/$net false]
}
save_image -area $area -resolution 0.25 {*}$options $output
puts "diode picture: wrote $output with $marked cells marked"

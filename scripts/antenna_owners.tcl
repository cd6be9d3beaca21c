# Name the instance that holds each antenna marker (scripts/check_antenna_gds.py)
# Reads DATABASE and POINTS (one "x y" in micrometres a line) and writes
# "x y instance (master)" for each point to OUTPUT, or "-" where no
# instance holds it.

foreach name {DATABASE POINTS OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set input [open $::env(POINTS)]
set output [open $::env(OUTPUT) w]
while {[gets $input line] >= 0} {
  lassign $line x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set owner "-"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      set owner "[$inst getName] ([[$inst getMaster] getName])"
      break
    }
  }
  puts $output "$x $y $owner"
}
close $input
close $output

# deliberate test bug: spare group 24, in the middle of the core, is left out,
# as if the spare stage had skipped one grid point

set database build/djc_top/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]
set prefix spare_g24

# Close the scan chain around the group's flip-flops
# The loads of each flip-flop's Q move to the net on its SCD, so that the
# chain stays whole and only the group is missing.
foreach name {flop_0 flop_1} {
  set flop [$block findInst ${prefix}_$name]
  if {$flop eq "NULL"} {
    puts "remove_spare_group: no ${prefix}_$name in $database"
    exit 1
  }
  set scan_in [[$flop findITerm SCD] getNet]
  set scan_out [[$flop findITerm Q] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm getInst] ne $flop} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach bterm [$scan_out getBTerms] {
    $bterm disconnect
    $bterm connect $scan_in
  }
}

# Remove the cells and the group's own nets
# The database refuses to destroy a dont_touch cell, so the flag is cleared first.
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match ${prefix}_* [$net getName]] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed cells of $prefix"
write_db $database

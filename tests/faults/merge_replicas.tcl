# deliberate test bug: the busiest register takes over the loads of the next busiest,
# as if synthesis had merged two replicas

set database build/djc_top/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

# Rank register outputs by their direct loads
set outputs {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match *sync* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      lappend outputs [list $net [expr {[llength [$net getITerms]] - 1}]]
    }
  }
}
set outputs [lsort -integer -decreasing -index 1 $outputs]

# Move loads onto the busiest net until it has more than 24
set target [lindex $outputs 0 0]
set moved 0
foreach entry [lrange $outputs 1 end] {
  if {[llength [$target getITerms]] - 1 > 24} {
    break
  }
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
puts "moved $moved loads onto [$target getName]"
write_db $database

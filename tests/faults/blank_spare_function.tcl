# deliberate test bug: the function of one used spare is left out of the
# spare map, as if the change had taken a spare into use without listing it

set spare_map build/djc_top_jet_mask/views/djc_top_spares.csv
if {[info exists ::env(SPARE_MAP)]} {
  set spare_map $::env(SPARE_MAP)
}
set channel [open $spare_map]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# Blank the first used spare's function, the mask register's if there is one
set target -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set fields [split [lindex $lines $index] ,]
  if {[llength $fields] != 8 || [lindex $fields 7] in {"" function}} {
    continue
  }
  if {$target < 0 || [lindex $fields 7] eq "mask register"} {
    set target $index
  }
  if {[lindex $fields 7] eq "mask register"} {
    break
  }
}
if {$target < 0} {
  puts "blank_spare_function: no used spare in $spare_map"
  exit 1
}
set fields [split [lindex $lines $target] ,]
puts "blank_spare_function: [lindex $fields 1] loses its function \"[lindex $fields 7]\""
lset lines $target [join [lreplace $fields 7 7 ""] ,]

set channel [open $spare_map w]
puts $channel [join $lines "\n"]
close $channel

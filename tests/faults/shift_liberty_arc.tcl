# deliberate test bug: the clock-to-output arc of frame_valid in the slow model is 100 ps late

set source build/djc_top/views/djc_top_slow.lib
if {[info exists ::env(VIEW_SLOW_LIB)]} {
  set source $::env(VIEW_SLOW_LIB)
}
set output $source
if {[info exists ::env(OUTPUT)]} {
  set output $::env(OUTPUT)
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# Add 0.1 ns to the rise and fall delay tables of the arc
set state outside
set shifted 0
set damaged {}
foreach line $lines {
  if {[regexp {^\s*pin\("frame_valid"\) \{$} $line]} {
    set state pin
  } elseif {$state ne "outside" && [regexp {^\s*pin\(} $line]} {
    set state outside
  } elseif {$state eq "pin" && [regexp {^\s*timing_type : rising_edge;$} $line]} {
    set state arc
  } elseif {$state eq "arc" && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set state table
  } elseif {$state eq "table" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set later {}
    foreach value [split $values ,] {
      lappend later [format %.5f [expr {$value + 0.1}]]
    }
    set line "$head[join $later ,]$tail"
    incr shifted
    set state arc
  }
  lappend damaged $line
}
if {$shifted != 2} {
  puts "shift_liberty_arc: shifted $shifted tables of frame_valid in $source, expected two"
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $damaged "\n"]
close $file
puts "shifted the clock-to-output arc of frame_valid by 100 ps in $output"

# deliberate test bug: hit_data[0] moves 6 um east in the abstract, past hit_data[1]

set source build/djc_top/views/djc_top.lef
if {[info exists ::env(VIEW_LEF)]} {
  set source $::env(VIEW_LEF)
}
set output $source
if {[info exists ::env(OUTPUT)]} {
  set output $::env(OUTPUT)
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# Shift the pin's rectangle
set inside 0
set moved 0
set damaged {}
foreach line $lines {
  if {$line eq "  PIN hit_data\[0\]"} {
    set inside 1
  } elseif {$line eq "  END hit_data\[0\]"} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 + 6.0}] $y1 [expr {$x2 + 6.0}] $y2 $tail]
    incr moved
  }
  lappend damaged $line
}
if {$moved != 1} {
  puts "move_lef_pin: found $moved rectangles of hit_data\[0\] in $source, expected one"
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $damaged "\n"]
close $file
puts "moved hit_data\[0\] 6 um east in $output"

# deliberate test bug: the abstract's obstructions reach 12 um past the reserved area

set path build/djc_top/views/djc_top.lef
set file [open $path]
set lines [split [read $file] "\n"]
close $file

# Widen every obstruction to the east
set widened 0
set damaged {}
foreach line $lines {
  if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$} $line -> head x1 y1 x2 y2 tail] && $x1 == 20.16} {
    set line [format "%s%s %s %.3f %s%s" $head $x1 $y1 [expr {$x2 + 12.0}] $y2 $tail]
    incr widened
  }
  lappend damaged $line
}
if {$widened == 0} {
  puts "widen_obstruction: no obstruction found in $path"
  exit 1
}

set file [open $path w]
puts -nonewline $file [join $damaged "\n"]
close $file
puts "widened $widened obstructions in $path"

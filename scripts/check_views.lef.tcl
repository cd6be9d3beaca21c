# Abstract against the final layout

set database $::env(DATABASE)
set lef_path $::env(VIEW_LEF)

proc fail {message} {
  puts "lef: FAIL: $message"
  exit 1
}

foreach path [list $database $lef_path] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the abstract as text
# Every line must match one of the forms that write_abstract_lef gives, so
# that a statement this check does not know stops it instead of being skipped.
set file [open $lef_path]
set lines [split [read $file] "\n"]
close $file
set number 0
set state top
set macro ""
set size {}
set pins {}
set obstructions {}
set layer ""
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -regexp -matchvar match -- $line {
    {^VERSION \S+ ;$} -
    {^BUSBITCHARS "\[\]" ;$} -
    {^DIVIDERCHAR "/" ;$} -
    {^DATABASE MICRONS 1000 ;$} -
    {^END UNITS$} -
    {^UNITS$} {
      if {$state ne "top"} {
        fail "line $number out of place: $line"
      }
    }
    {^MACRO (\S+)$} {
      set macro [lindex $match 1]
      set state macro
    }
    {^FOREIGN (\S+) 0 0 ;$} -
    {^CLASS BLOCK ;$} {
      if {$state ne "macro"} {
        fail "line $number out of place: $line"
      }
    }
    {^SIZE (\S+) BY (\S+) ;$} {
      set size [lrange $match 1 2]
    }
    {^PIN (\S+)$} {
      set pin [lindex $match 1]
      if {[dict exists $pins $pin]} {
        fail "pin $pin appears twice"
      }
      dict set pins $pin {}
      set state pin
    }
    {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} -
    {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} -
    {^PORT$} {
      if {$state ni {pin port}} {
        fail "line $number out of place: $line"
      }
      if {$line eq "PORT"} {
        set state port
      }
    }
    {^OBS$} {
      set state obstruction
      set layer ""
    }
    {^LAYER (\S+) ;$} {
      if {$state ni {port obstruction}} {
        fail "line $number out of place: $line"
      }
      set layer [lindex $match 1]
    }
    {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} {
      set box {}
      foreach value [lrange $match 1 4] {
        if {![string is double -strict $value]} {
          fail "line $number has a bad number: $line"
        }
        lappend box [expr {round($value * 1000)}]
      }
      if {$state eq "port" && $layer ne ""} {
        dict lappend pins $pin [list $layer {*}$box]
      } elseif {$state eq "obstruction" && $layer ne ""} {
        lappend obstructions [list $layer {*}$box]
      } else {
        fail "line $number out of place: $line"
      }
    }
    {^END$} {
      if {$state eq "port"} {
        set state pin
      } elseif {$state eq "obstruction"} {
        set state macro
      } else {
        fail "line $number out of place: $line"
      }
    }
    {^END (\S+)$} {
      set name [lindex $match 1]
      if {$state eq "pin" && $name eq $pin} {
        set state macro
      } elseif {$state eq "macro" && $name eq $macro} {
        set state done
      } elseif {$state eq "done" && $name eq "LIBRARY"} {
        set state closed
      } else {
        fail "line $number out of place: $line"
      }
    }
    default {
      fail "unparsed line $number: $line"
    }
  }
}
if {$state ne "closed"} {
  fail "$lef_path ends before END LIBRARY"
}
puts "lef: read $lef_path, macro $macro, [dict size $pins] pins, [llength $obstructions] obstruction shapes"

# Read the layout
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$dbu != 1000} {
  fail "the database has $dbu units per micron, the abstract 1000"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set layout_pins [$bterm getName] $shapes
}
puts "lef: read $database, [dict size $layout_pins] pins, die [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "  pass  $name: $detail"
  } else {
    puts "  FAIL  $name: $detail"
    incr failures
  }
}

# Compare the outline
set lef_size [list [expr {round([lindex $size 0] * 1000)}] [expr {round([lindex $size 1] * 1000)}]]
check outline [expr {$macro eq [$block getName] && $lef_size eq [list $width $height]}] \
  "macro $macro of $size um, layout [$block getName] of [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um"

# Compare the pin names
set missing {}
foreach name [dict keys $layout_pins] {
  if {![dict exists $pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {![dict exists $layout_pins $name]} {
    lappend extra $name
  }
}
check "pin names" [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $missing] missing from the abstract, [llength $extra] not in the layout [lrange [concat $missing $extra] 0 4]"

# Find each pin's side from the edge that its shapes touch
proc side_of {shapes} {
  global width height
  set sides {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$y2 == $height} {
      lappend sides north
    } elseif {$y1 == 0} {
      lappend sides south
    } elseif {$x1 == 0} {
      lappend sides west
    } elseif {$x2 == $width} {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}

# Compare each pin's shapes, layers and side
set moved {}
foreach name [dict keys $layout_pins] {
  if {![dict exists $pins $name]} {
    continue
  }
  set expected [lsort [dict get $layout_pins $name]]
  set found [lsort [dict get $pins $name]]
  if {$found ne $expected} {
    lappend moved $name
    if {[llength $moved] <= 5} {
      puts "    $name: abstract [lrange $found 0 1] [side_of $found], layout [lrange $expected 0 1] [side_of $expected]"
    }
  }
}
if {[llength $moved]} {
  check "pin shapes" 0 "[llength $moved] pins differ in layer, side or place"
} else {
  check "pin shapes" 1 "every pin alike in layer, side and place"
}

# Compare the order along each edge
foreach side {north south west east} {
  foreach source {layout abstract} {
    set table [expr {$source eq "layout" ? $layout_pins : $pins}]
    set row {}
    dict for {name shapes} $table {
      if {[side_of $shapes] ne $side} {
        continue
      }
      lassign [lindex $shapes 0] layer x1 y1 x2 y2
      set along [expr {$side in {north south} ? $x1 + $x2 : $y1 + $y2}]
      lappend row [list $along $name $layer]
    }
    set order($source) {}
    set layers($source) {}
    foreach item [lsort -integer -index 0 $row] {
      lappend order($source) [lindex $item 1]
      lappend layers($source) [lindex $item 2]
    }
  }
  set first_difference ""
  foreach a $order(layout) b $order(abstract) {
    if {$a ne $b} {
      set first_difference ", first difference: layout $a, abstract $b"
      break
    }
  }
  check "$side order" [expr {$order(layout) eq $order(abstract) && $layers(layout) eq $layers(abstract)}] \
    "[llength $order(abstract)] pins in the abstract, [llength $order(layout)] in the layout [lsort -unique $layers(layout)]$first_difference"
}

# Check that the obstructions cover the core on every layer up to TopMetal1
proc covers {boxes x1 y1 x2 y2} {
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    foreach x [list $bx1 $bx2] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
    foreach y [list $by1 $by2] {
      if {$y > $y1 && $y < $y2} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set boxes {}
  foreach shape $obstructions {
    if {[lindex $shape 0] eq $layer} {
      lappend boxes [lrange $shape 1 end]
    }
  }
  check "$layer obstruction" [covers $boxes {*}$core_box] "[llength $boxes] shapes, core [join $core_box { }] covered"
}
set top_shapes 0
foreach shape $obstructions {
  if {[lindex $shape 0] eq "TopMetal2"} {
    incr top_shapes
  }
}
dict for {name shapes} $pins {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "TopMetal2"} {
      incr top_shapes
    }
  }
}
check "TopMetal2 free" [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"

if {$failures} {
  puts "lef: FAIL: $failures checks failed"
  exit 1
}
puts "lef: PASS"

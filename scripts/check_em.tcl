# Grid currents against the DC current limits

# Reads the per-segment currents that sign-off's IR-drop analysis writes for
# each rail and holds them to the technology LEF's DCCURRENTDENSITY. Each wire
# segment is given the narrowest width that its rail has on that layer, and
# each via the fewest cuts that its rail has on that cut layer, so the limits
# used are never larger than the real ones.
set database $::env(DATABASE)
set current_dir $::env(CURRENT_DIR)
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set rails {VDD VSS}

proc fail {text} {
  puts "em: FAIL: $text"
  exit 1
}

foreach name [list $database $tech_lef] {
  if {![file isfile $name]} {
    fail "missing $name"
  }
}

# Read the current limits
# mA per um of width on a routing layer, mA per cut on a cut layer.
set limit [dict create]
set file [open $tech_lef]
set layer ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
    dict set limit $layer $value
  }
}
close $file
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
  if {![dict exists $limit $name]} {
    fail "no DCCURRENTDENSITY for $name in $tech_lef"
  }
}
set cut_between [dict create Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2]

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set faults 0
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "no net $rail"
  }

  # Find the narrowest wire and the fewest cuts of the rail on each layer
  set width [dict create]
  set cuts [dict create]
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set count [dict create]
        foreach shape [$via getBoxes] {
          set shape_layer [$shape getTechLayer]
          if {$shape_layer ne "NULL" && [$shape_layer getType] eq "CUT"} {
            dict incr count [$shape_layer getName]
          }
        }
        dict for {name value} $count {
          if {![dict exists $cuts $name] || $value < [dict get $cuts $name]} {
            dict set cuts $name $value
          }
        }
        continue
      }
      set name [[$box getTechLayer] getName]
      set value [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
      if {![dict exists $width $name] || $value < [dict get $width $name]} {
        dict set width $name $value
      }
    }
  }

  # Take the SRAMs' own pins on layers that the rail's wires do not use
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set name [[$box getTechLayer] getName]
        set value [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
        if {![dict exists $width $name] || $value < [dict get $width $name]} {
          dict set width $name $value
        }
      }
    }
  }

  # Judge every segment
  set csv $current_dir/$rail.current.csv
  if {![file isfile $csv]} {
    fail "missing $csv"
  }
  set file [open $csv]
  gets $file header
  if {![string match "Node0 Layer,*,Current" $header]} {
    fail "unexpected header in $csv: $header"
  }
  set segments 0
  set worst 0.0
  set worst_text ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      fail "unparsed line in $csv: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {![string is double -strict $current]} {
      fail "unparsed current in $csv: $line"
    }
    set milliamps [expr {abs($current) * 1000.0}]
    if {$layer0 eq $layer1} {
      if {![dict exists $width $layer0]} {
        fail "$rail has a segment on $layer0 but no wire there"
      }
      set allowed [expr {[dict get $limit $layer0] * [dict get $width $layer0]}]
      set where "$layer0 wire at ($x0, $y0)"
    } else {
      set lower [expr {[lsearch {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} $layer0] < [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} $layer1] ? $layer0 : $layer1}]
      set cut [dict get $cut_between $lower]
      if {![dict exists $cuts $cut]} {
        fail "$rail has a via on $cut but no such via in its wires"
      }
      set allowed [expr {[dict get $limit $cut] * [dict get $cuts $cut]}]
      set where "$cut via at ($x0, $y0)"
    }
    set ratio [expr {$milliamps / $allowed}]
    if {$ratio > $worst} {
      set worst $ratio
      set worst_text [format "%s: %.4f mA against %.4f mA" $where $milliamps $allowed]
    }
    if {$ratio > 1.0} {
      incr faults
    }
    incr segments
  }
  close $file
  if {$segments == 0} {
    fail "no segment in $csv"
  }
  puts [format "em: %s %d segments, worst at %.1f%% of its limit (%s)" $rail $segments [expr {100.0 * $worst}] $worst_text]
  dict for {name value} $width {
    puts [format "em: %s narrowest %s %.2f um, %.2f mA allowed" $rail $name $value [expr {[dict get $limit $name] * $value}]]
  }
  dict for {name value} $cuts {
    puts [format "em: %s fewest cuts on %s %d, %.2f mA allowed" $rail $name $value [expr {[dict get $limit $name] * $value}]]
  }
}

if {$faults} {
  fail "$faults segments over their DC current limit"
}
puts "em: PASS"

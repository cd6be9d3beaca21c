# Metal1 wiring of the excepted nets

proc fail {message} {
  puts "metal1 nets: FAIL $message"
  exit 1
}

foreach name {DATABASE NETS} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
set database $::env(DATABASE)
if {![file isfile $database] || ![file readable $database]} {
  fail "cannot read $database"
}
puts "metal1 nets: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Find the nets that each excepted name stands for
# A name is a net name, with or without the database's escapes, or a pattern
# with * and ?. A name that matches no net is a fault, since the exception
# list would then be stale.
set nets {}
set unmatched {}
foreach entry [split $::env(NETS) "\n"] {
  if {$entry eq ""} {
    continue
  }
  set pattern [string map {\\ \\\\ \[ \\\[ \] \\\]} $entry]
  set found 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match $pattern $name] || [string match $pattern [string map {\\ ""} $name]]} {
      lappend nets $net
      incr found
    }
  }
  if {$found == 0} {
    lappend unmatched $entry
  }
}
set nets [lsort -unique $nets]
puts "metal1 nets: [llength $nets] nets excepted"

# Count each net's shapes by layer
# A via whose bottom layer is Metal1 is allowed, and every other Metal1 shape
# of the net is a wire or a patch that the change drew.
set wrong {}
set via1_total 0
set shape_total 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $nets {
  set metal1 0
  set via1 0
  set shapes 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        incr shapes
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal1"} {
            incr via1
          }
        } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
          incr metal1
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
        incr metal1
      }
    }
  }
  puts [format "metal1 nets:   %-40s %4d shapes %3d Via1 %3d Metal1" [$net getName] $shapes $via1 $metal1]
  if {$wire eq "NULL"} {
    lappend wrong "[$net getName] is not routed"
  } elseif {$metal1 > 0} {
    lappend wrong "[$net getName] has $metal1 Metal1 wires or patches"
  } elseif {$via1 == 0} {
    lappend wrong "[$net getName] lands no Via1, so it needs no exception"
  }
  incr via1_total $via1
  incr shape_total $shapes
}

# Report the verdict
foreach entry $unmatched {
  lappend wrong "$entry names no net of $database"
}
if {$nets eq {} && $unmatched eq {}} {
  lappend wrong "no excepted net given"
}
if {$wrong ne {}} {
  foreach line [lrange $wrong 0 9] {
    puts "metal1 nets:   $line"
  }
  fail "[llength $wrong] excepted nets with Metal1 wiring, no routing or no match: [lindex $wrong 0]"
}
puts "metal1 nets: PASS [llength $nets] excepted nets, $shape_total shapes, $via1_total Via1, no Metal1 wire or patch"

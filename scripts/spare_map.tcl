# Spare cell map

proc fail {message} {
  puts "spare map: FAIL: $message"
  exit 1
}

foreach name {DATABASE OUTPUT} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
set database $::env(DATABASE)
set output $::env(OUTPUT)

if {![file isfile $database] || ![file readable $database]} {
  fail "cannot read $database"
}
puts "spare map: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Buffers, inverters and delay cells of the tree are passed, and a clock
# gate is passed from GCLK to CLK, so a spare flip-flop belongs to the
# clock of its group's gate.
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the spares and each group's clock
set spares {}
set group_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d\d)_(.+)$} [$inst getName] -> group name]} {
    continue
  }
  lappend spares [list $group $inst]
  if {$name eq "gate"} {
    set clock [clock_of [$inst findITerm CLK]]
    if {$clock ni {clk cfg_clk}} {
      fail "cannot trace [$inst getName]/CLK to clk or cfg_clk"
    }
    dict set group_clock $group $clock
  }
}
if {$spares eq {}} {
  fail "no spare cell in $database"
}

# List each spare with its place, clock and function
source [file join [file dirname [info script]] spare_use.tcl]
set rows {}
set uses {}
set functions [dict create]
foreach entry $spares {
  lassign $entry group inst
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set clock [clock_of $clock_pin]
  } elseif {[dict exists $group_clock $group]} {
    set clock [dict get $group_clock $group]
  } else {
    set clock ""
  }
  if {$clock ni {clk cfg_clk}} {
    fail "cannot tell the clock of [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set property [odb::dbStringProperty_find $inst spare_function]
  set function [expr {$property eq "NULL" ? "" : [$property getValue]}]
  lappend rows [list $group [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$inst getOrient] $clock $function]
  lappend uses [$inst getName] [spare_use $inst]
  if {$property ne "NULL"} {
    dict set functions [$inst getName] $function
  }
}
set rows [lsort -index 1 $rows]

# Hold each function to the spare's connections
# A spare that the change takes into use carries its function as the
# spare_function property, so a use without one, or one without a use, is a
# fault of the change.
set wrong {}
foreach {name use} $uses {
  set listed [dict exists $functions $name]
  if {$use ne {} && !$listed} {
    lappend wrong "$name is in use ([join $use {, }]) but has no spare_function"
  } elseif {$use eq {} && $listed} {
    lappend wrong "$name has spare_function \"[dict get $functions $name]\" but is not in use"
  } elseif {$listed && ![regexp {^[A-Za-z0-9][A-Za-z0-9 _.()/-]*$} [dict get $functions $name]]} {
    lappend wrong "$name has spare_function \"[dict get $functions $name]\", which is empty or not plain text"
  }
}
foreach line [lrange $wrong 0 9] {
  puts "spare map:   $line"
}
if {$wrong ne {}} {
  fail "[llength $wrong] spares with a use and a function that disagree"
}

# Write the map
# Release 1.4's map has no function column, and a map of a layout without
# used spares keeps that form exactly.
set header "group,instance,cell,x_um,y_um,orientation,clock"
set title "# Spare cells of djc_top: x and y are the cell's lower-left corner in um."
if {[dict size $functions] > 0} {
  if {![info exists ::env(RELEASE)] || ![regexp {^[0-9]+\.[0-9]+$} $::env(RELEASE)]} {
    fail "set RELEASE to the release of the change (for example 1.5), since $database has used spares"
  }
  set header "$header,function"
  set title "# Spare cells of djc_top release $::env(RELEASE): x and y are the cell's lower-left corner in um,"
  append title "\n# and function is what a used spare does in this release."
} else {
  set rows [lmap row $rows {lrange $row 0 end-1}]
}
file mkdir [file dirname $output]
set file [open $output w]
puts $file "# Generated by scripts/spare_map.tcl from the final layout; do not edit"
puts $file $title
puts $file $header
foreach row $rows {
  puts $file [join $row ,]
}
close $file
set group_count [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
puts "spare map: wrote $output with [llength $rows] spares in $group_count groups"
if {[dict size $functions] > 0} {
  puts "spare map: [dict size $functions] spares in use for release $::env(RELEASE)"
  foreach name [lsort [dict keys $functions]] {
    puts "spare map:   $name: [dict get $functions $name]"
  }
}

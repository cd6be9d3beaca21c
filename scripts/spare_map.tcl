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

# List each spare with its place and clock
set rows {}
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
  lappend rows [list $group [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$inst getOrient] $clock]
}
set rows [lsort -index 1 $rows]

# Write the map
file mkdir [file dirname $output]
set file [open $output w]
puts $file "group,instance,cell,x_um,y_um,orientation,clock"
foreach row $rows {
  puts $file [join $row ,]
}
close $file
set group_count [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
puts "spare map: wrote $output with [llength $rows] spares in $group_count groups"

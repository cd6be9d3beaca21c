# Scan chain netlist and flop count

set database $::env(DATABASE)
set netlist $::env(NETLIST_OUT)
set chain_count 8

proc abort {message} {
  puts "FAIL: $message"
  exit 1
}

if {![file readable $database]} {
  abort "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "no block in $database"
}

# Write the netlist for simulation
write_verilog $netlist
puts "chains: wrote $netlist"

# Find the scan inputs and scan outputs that one net reaches
# Buffers, delay cells and inverters that repair puts on a Q net are
# followed, counting inversions. Other output ports are functional loads of
# a flip-flop inside the chain.
proc next_stage {net inverted} {
  set scan_pins {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports [list [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend scan_pins [list $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d|inv)_\d+$} $master -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lassign [next_stage $output [expr {$inverted ^ ($kind eq "inv")}]] more_pins more_ports
        set scan_pins [concat $scan_pins $more_pins]
        set ports [concat $ports $more_ports]
      }
    }
  }
  return [list $scan_pins $ports]
}

# Find the clock port behind a clock net
# Clock buffers, inverters, delay cells and clock gates are followed back to
# the port. The clock tree delays cfg_clk at its root with delay cells.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $master
    }
    if {$net eq "NULL"} {
      return "open"
    }
  }
  return "too deep"
}

# Trace every chain from scan_in to scan_out
set failures 0
set roots [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    abort "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$scan_in getNet]
  set inverted 0
  set flops 0
  set clocks {}
  set visited [dict create]
  set ending ""
  while {1} {
    lassign [next_stage $net $inverted] scan_pins ports
    if {[llength $scan_pins] == 1 && [llength $ports] == 0} {
      lassign [lindex $scan_pins 0] inst inverted
      if {[dict exists $visited [$inst getName]]} {
        set ending "loops back to [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr flops
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        dict set clocks open 1
      } else {
        if {![dict exists $roots $clock_net]} {
          dict set roots $clock_net [clock_root $clock_net]
        }
        dict set clocks [dict get $roots $clock_net] 1
      }
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set ending "ends at the open Q of [$inst getName]"
        break
      }
    } elseif {[llength $scan_pins] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] port inverted
      if {$port ne "scan_out\[$chain\]"} {
        set ending "ends at $port"
      }
      break
    } elseif {[llength $scan_pins] == 0 && [llength $ports] == 0} {
      set ending "stops at net [$net getName], which reaches no scan input"
      break
    } else {
      set ending "branches to [llength $scan_pins] scan inputs and [llength $ports] scan outputs at net [$net getName]"
      break
    }
  }
  if {$ending ne ""} {
    puts "chains: chain $chain $ending after $flops flip-flops"
    incr failures
    continue
  }
  puts "CHAIN $chain FLOPS $flops INVERTED $inverted CLOCK [join [dict keys $clocks] ,]"
}

# Count every scan flip-flop once
set total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr total
  }
}
puts "TOTAL FLOPS $total"

if {$failures} {
  abort "$failures chains could not be traced in the database"
}

# Clock tree cells by role

set database $::env(DATABASE)
if {![file readable $database]} {
  puts "tree census: FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Find whether a cell sits below a clock gate
proc below_gate {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      return [expr {[string match spare_* [$driver getName]] ? "spare" : "gate"}]
    }
    set inst $driver
  }
  return 0
}

# Collect the buffers and delay cells that the clocks reach
set tree {}
set seen [dict create]
foreach port {clk cfg_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]
            || ![regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend tree $inst
        }
      }
    }
    set nets $next
  }
}

# Sort them by role and place
set census [dict create]
foreach inst $tree {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {[$load isSequential] && ![string match sg13g2_*lgcp* [$load getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  set name [$inst getName]
  set place [below_gate $inst]
  set where [expr {$place eq "spare" ? "below spare gates" : $place eq "gate" ? "below gates" : "above gates"}]
  if {[regexp {^clk_(balance|routed)_} $name]} {
    set role "balance cell"
  } elseif {[string match clkleaf_spare_branch_* $name]} {
    set role "spare branch leaf"
  } elseif {[string match clkleaf_spare_* $name]} {
    set role "spare gate leaf"
  } elseif {[string match cfg_clk_delay_* $name]} {
    set role "cfg_clk delay"
  } elseif {$registers > 0 && $others == 0} {
    set role "register leaf"
  } else {
    set role "trunk"
  }
  dict incr census [list $role $where $master]
}
if {![dict size $census]} {
  puts "tree census: FAIL: no clock buffer in $database"
  exit 1
}

puts [format "%-18s %-18s %-22s %6s" role place cell count]
foreach key [lsort -dictionary [dict keys $census]] {
  lassign $key role where master
  puts [format "%-18s %-18s %-22s %6d" $role $where $master [dict get $census $key]]
}

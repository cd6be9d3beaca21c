# Clock tree census

set database $::env(DATABASE)
if {![file readable $database]} {
  puts "clock census: FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Walk one tree from its port
# Buffers, inverters, delay cells and clock gates that the clock reaches
# are tree cells, and those that drive no net are counted as balancing
# loads. Anything else with a clock pin is a sink.
proc walk_tree {port} {
  global census sinks
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "clock census: FAIL: no port $port"
    exit 1
  }
  set frontier [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|slgcp|lgcp)} $master] && $pin in {A CLK}} {
          if {[dict exists $seen [$inst getName]]} {
            continue
          }
          dict set seen [$inst getName] 1
          set driven 0
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$level + 1}]]
              set driven 1
            }
          }
          # A cell that drives nothing is a balancing load
          if {!$driven} {
            set master "$master/load"
          }
          dict incr census "$port [expr {$level + 1}] $master"
        } else {
          set kind [expr {[string match sg13g2_* $master] ? "register" : "macro"}]
          dict incr sinks "$port [expr {$level + 1}] $kind"
        }
      }
    }
    set frontier $next
  }
}

set census [dict create]
set sinks [dict create]
foreach port {clk cfg_clk} {
  walk_tree $port
}

# Print level, cell and count
puts [format "%-8s %5s  %-22s %6s" clock level cell count]
foreach key [lsort -dictionary [dict keys $census]] {
  lassign $key port level master
  puts [format "%-8s %5d  %-22s %6d" $port $level $master [dict get $census $key]]
}
foreach key [lsort -dictionary [dict keys $sinks]] {
  lassign $key port level kind
  puts [format "%-8s %5d  %-22s %6d" $port $level "($kind pins)" [dict get $sinks $key]]
}

# deliberate test bug: a clock gate's clock pin is moved onto the nearest
# register leaf of clk, as the tree builder can cluster it

set database build/djc_top/4_1_cts.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

# Walk clk down through its buffers
# Gates are not followed, so each leaf found holds registers that no gate
# clocks. Leaves are the nets whose loads are all flip-flops.
set leaves {}
set gates {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    set registers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master] && ![string match spare_* [$inst getName]]} {
        lappend gates $iterm
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next_nets [$out getNet]
          }
        }
      } elseif {[string match sg13g2_sdf* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && $registers == $loads} {
      lappend leaves $net
    }
  }
  set nets $next_nets
}
if {[llength $gates] == 0 || [llength $leaves] == 0} {
  error "gate_on_leaf: clk has [llength $gates] functional gates and [llength $leaves] register leaves"
}

# Move the first functional gate onto its nearest register leaf
set gate [lindex $gates 0]
set gate_box [[$gate getInst] getBBox]
set best ""
set best_distance 1e18
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
}
set old_net [[$gate getNet] getName]
$gate disconnect
$gate connect $best
puts "gate_on_leaf: [[$gate getInst] getName]/CLK moved from $old_net to [$best getName]"
write_db $database

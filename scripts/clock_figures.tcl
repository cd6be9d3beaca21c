# Clock insertion delay and skew

source flow/setup.tcl
set corner $::env(CLOCK_CORNER)
set database $::env(DATABASE)
set spef [file rootname $database]_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set output $::env(OUTPUT)

proc fail {message} {
  global corner
  puts "clock figures $corner: FAIL: $message"
  exit 1
}

if {![info exists liberty($corner)]} {
  fail "no Liberty for a corner named $corner"
}
foreach path [list $database $spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Load this corner alone
set_thread_count $thread_count
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
# Open the spare gates, as scan_en does in shift, so that every spare
# flip-flop has a clock edge to measure
set_case_analysis 1 [get_pins -quiet spare_g*_gate/GATE]
puts "clock figures $corner: read $database and $spef"

# Find whether a clock net lies behind a clock gate
# The walk goes up through the tree's buffers, inverters and delay cells
# until it meets a gate or the clock port.
proc behind_gate {net} {
  global gated_nets
  set name [$net getName]
  if {[info exists gated_nets($name)]} {
    return $gated_nets($name)
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set result 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [behind_gate [$input getNet]]
          break
        }
      }
    }
    break
  }
  set gated_nets($name) $result
  return $result
}

# Read the used spare flip-flops from the change's spare map
# A spare flip-flop that a metal-only change takes into use clocks in
# functional use, so it is counted with the registers.
set used_flops {}
if {[info exists ::env(SPARE_MAP)]} {
  set spare_map $::env(SPARE_MAP)
  if {![file readable $spare_map]} {
    fail "cannot read the spare map $spare_map"
  }
  set channel [open $spare_map]
  set lines [lsearch -all -inline -not -glob [split [string trimright [read $channel] "\n"] "\n"] "#*"]
  close $channel
  if {[lindex $lines 0] ne "group,instance,cell,x_um,y_um,orientation,clock,function"} {
    fail "$spare_map has no function column"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 8} {
      fail "$spare_map: cannot parse \"$line\""
    }
    if {[lindex $fields 7] ne "" && [string match sg13g2_sdf* [lindex $fields 2]]} {
      lappend used_flops [lindex $fields 1]/CLK
    }
  }
  puts "clock figures $corner: [llength $used_flops] used spare flip-flops in $spare_map"
}
set counted_flops {}

# Sort each clock's sinks into registers and SRAM clock pins
set srams {}
foreach cell [get_cells -quiet -filter "ref_name == $sram_master" *] {
  lappend srams [get_full_name $cell]/A_CLK
}
if {![llength $srams]} {
  fail "no $sram_master in $database"
}
set reached {}
set rows {}
foreach clock {clk cfg_clk} {
  set groups(loads) {}
  set groups(registers) {}
  set groups(spares) {}
  set groups(gates) {}
  set groups(srams) {}

  # Take the port's own loads as the tree's start, for the driver's share
  set net [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    lappend groups(loads) [list $arrival 0]
  }
  foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$name in $srams} {
      set group srams
      lappend reached $name
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set group gates
    } elseif {[string match spare_* $name] && $name ni $used_flops} {
      set group spares
    } elseif {[string match spare_* $name]} {
      set group registers
      lappend counted_flops $name
    } elseif {[string match sg13g2_* $master]} {
      set group registers
    } else {
      fail "$clock reaches $name of $master, which is neither a register nor an SRAM"
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    if {abs($arrival) > 1e6} {
      fail "no $clock edge arrives at $name"
    }
    set gated [behind_gate [[sta::sta_to_db_pin $pin] getNet]]
    lappend groups($group) [list $arrival $gated]
  }
  if {![llength $groups(registers)]} {
    fail "$clock reaches no register clock pin"
  }

  # Summarize each kind of sink
  foreach {group label} {loads "port loads" registers registers spares "spare flops" gates "clock gates" srams "SRAM A_CLK"} {
    if {![llength $groups($group)]} {
      continue
    }
    set times {}
    set gated 0
    foreach sink $groups($group) {
      lappend times [lindex $sink 0]
      incr gated [lindex $sink 1]
    }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [format "%-8s %-11s %5d %5d %7.3f %7.3f %7.3f %7.3f" $clock $label [llength $times] $gated \
      $first $mean $last [expr {$last - $first}]]
    puts "clock figures $corner: [lindex $rows end]"
    set range($clock,$group) [list $first $last]
  }
  if {![llength $groups(spares)] && ![llength $used_flops]} {
    fail "$clock reaches no spare flip-flop"
  }
  set spare_times($clock) [lmap sink $groups(spares) {lindex $sink 0}]
}

# Every used spare flip-flop must sit on exactly one tree
foreach name $used_flops {
  set count [llength [lsearch -all -exact $counted_flops $name]]
  if {$count != 1} {
    fail "used spare flip-flop $name is reached by $count clocks"
  }
}

# Every SRAM must sit on exactly one tree
foreach name $srams {
  set count [llength [lsearch -all -exact $reached $name]]
  if {$count != 1} {
    fail "$name is reached by $count clocks"
  }
}

# Write the table
set file [open $output w]
puts $file "Clock figures at the $corner corner"
puts $file "Rising-edge arrival at each clock pin in ns, midway between the early and the late"
puts $file "arrival, counted from the clock port's edge with the port driver of constraints/func.sdc."
puts $file "The port loads row is that driver's share. Read from $database with $spef."
if {[info exists spare_map]} {
  puts $file "The registers rows count the [llength $counted_flops] spare flip-flops that $spare_map marks as used."
}
puts $file ""
puts $file [format "%-8s %-11s %5s %5s %7s %7s %7s %7s" clock sinks pins gated min mean max skew]
puts $file [join $rows "\n"]
puts $file ""
close $file
puts "clock figures $corner: wrote $output"

# Hold the register skew of clk and the spare arrivals to their limits
# Each spare flip-flop must be clocked within the registers' range of its
# clock, widened by the margin on each side, so that a later metal-only
# change that uses it needs no hold repair for an early clock.
if {$corner eq "slow"} {
  set skew_limit 0.25
  set spare_margin 0.1
  set misses {}
  lassign $range(clk,registers) first last
  set skew [expr {$last - $first}]
  if {$skew > $skew_limit} {
    lappend misses [format "clk register skew %.3f ns over the limit of %.2f ns" $skew $skew_limit]
  } else {
    puts [format "clock figures %s: clk register skew %.3f ns within %.2f ns" $corner $skew $skew_limit]
  }
  foreach clock {clk cfg_clk} {
    lassign $range($clock,registers) first last
    set outside 0
    set worst 0.0
    foreach time $spare_times($clock) {
      set beyond [expr {max($first - $spare_margin - $time, $time - $last - $spare_margin)}]
      if {$beyond > 0.0} {
        incr outside
        set worst [expr {max($worst, $beyond)}]
      }
    }
    if {$outside > 0} {
      lappend misses [format "%d of %d spare flip-flops of %s outside %.3f to %.3f ns, up to %.3f ns beyond" \
        $outside [llength $spare_times($clock)] $clock [expr {$first - $spare_margin}] [expr {$last + $spare_margin}] $worst]
    } else {
      puts [format "clock figures %s: %d spare flip-flops of %s within %.3f to %.3f ns" $corner \
        [llength $spare_times($clock)] $clock [expr {$first - $spare_margin}] [expr {$last + $spare_margin}]]
    }
  }
  if {[llength $misses]} {
    fail [join $misses "; "]
  }
}

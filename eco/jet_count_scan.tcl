# Scan chains for the patch's flip-flops

# Follow a scan path through buffers and delay cells to the next scan input
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
        return [list flop $iterm]
      }
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  error "jet_count: a scan path ends nowhere"
}

# Trace the compute chains
# Each link is the flip-flop before it and the scan input that it feeds.
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set links {}
  while {1} {
    lassign [next_scan_input $net] kind target
    if {$kind eq "port"} {
      break
    }
    set flop [$target getInst]
    lappend links [list $previous $target]
    set previous $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $links
  puts "jet_count: chain $chain holds [llength $links] flip-flops"
}

# Share the new flip-flops out so that the chains stay balanced
# The seven compute chains run in strips from west to east, so the new
# flip-flops, taken from west to east, go to the chains in the same order.
# Every chain ends within one flip-flop of the others.
set total [llength $flops]
foreach links $chains {
  incr total [llength $links]
}
set lengths {}
foreach links $chains {
  lappend lengths [llength $links]
}
set base [expr {$total / 7}]
set extra [expr {$total % 7}]
set order [lsort -integer -decreasing -indices $lengths]
set shares [lrepeat 7 0]
foreach chain $order {
  set target [expr {$base + ($extra > 0 ? 1 : 0)}]
  if {$extra > 0} {
    incr extra -1
  }
  set share [expr {$target - [lindex $lengths $chain]}]
  if {$share < 0} {
    error "jet_count: chain $chain is already longer than $target"
  }
  lset shares $chain $share
}
puts "jet_count: new flip-flops per chain: $shares"

proc compare_flop_x {a b} {
  set xa [lindex [inst_center $a] 0]
  set xb [lindex [inst_center $b] 0]
  return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}
set by_x [lsort -command compare_flop_x $flops]

# Splice each share into its chain
# The share goes in at the link nearest to it. The scan input of the link
# moves to the share's last flip-flop, and the share's first one takes the
# path that fed it, buffers and delay cells included.
set scan_enable_pins {}
set first 0
for {set chain 0} {$chain < 7} {incr chain} {
  set share [lindex $shares $chain]
  if {$share == 0} {
    continue
  }
  set group [lrange $by_x $first [expr {$first + $share - 1}]]
  incr first $share
  set xs {}
  set ys {}
  foreach flop $group {
    lassign [inst_center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / $share}] [expr {[tcl::mathop::+ {*}$ys] / $share}]]
  set best ""
  set best_distance ""
  foreach link [lindex $chains $chain] {
    lassign $link previous target
    if {$previous eq ""} {
      continue
    }
    set gap [expr {[distance [inst_center $previous] $middle] + [distance [inst_center [$target getInst]] $middle]}]
    if {$best eq "" || $gap < $best_distance} {
      set best $link
      set best_distance $gap
    }
  }
  lassign $best previous target
  set feed [$target getNet]

  # Order the share from the link's end
  set ordered {}
  set here [inst_center $previous]
  while {[llength $group]} {
    set nearest 0
    for {set index 1} {$index < [llength $group]} {incr index} {
      if {[distance [inst_center [lindex $group $index]] $here] < [distance [inst_center [lindex $group $nearest]] $here]} {
        set nearest $index
      }
    }
    set flop [lindex $group $nearest]
    lappend ordered $flop
    set here [inst_center $flop]
    set group [lreplace $group $nearest $nearest]
  }

  $target disconnect
  set net $feed
  foreach flop $ordered {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }
  $target connect $net
  puts [format "jet_count: chain %d takes %d flip-flops between %s and %s" $chain $share \
    [$previous getName] [[$target getInst] getName]]
}

# Clock balance on the routed layout

source flow/setup.tcl
set start [clock seconds]
set ::clock_tree_built 1
set round $::env(BALANCE_ROUND)
set input_stage [expr {$round == 1 ? "5_route" : "5_balance_[expr {$round - 1}]"}]
set stage 5_balance_$round
open_stage $build_dir/$input_stage.odb
source flow/backend.tcl
source flow/diodes.tcl
source flow/branches.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_rules

# Read the input's extracted parasitics
# Extracting here would change the wires in memory, which the detailed
# router then refuses (DRT-1010), so the extraction of the round before is
# read instead.
foreach corner $corners {
  read_spef -corner $corner $build_dir/${input_stage}_$corner.spef
}
puts "balance: round $round reads $input_stage.odb and its parasitics"

# Measure the branches
# Each branch's mean late arrival is the slow corner's, since that corner
# is the slower at every clock pin. The spare gates are open by case
# analysis (flow/setup.tcl), so the spare branches are timed as in shift.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < -1e6 || $arrival > 1e6} {
      error "balance: no clock arrives at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

# Spread of the late arrival over the registers and the spare flip-flops
proc arrival_ranges {branches} {
  set registers {}
  set spares {}
  foreach branch $branches {
    lassign $branch root pins kind
    if {$kind eq "macro"} {
      continue
    }
    foreach pin $pins {
      if {$kind eq "spare"} {
        lappend spares [get_property $pin arrival_max_rise]
      } else {
        lappend registers [get_property $pin arrival_max_rise]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares]]
}

# Find the branch roots and their balance cells
# A spare branch's root is the input of the leaf below its gate, under the
# balance cells that the tree stage put between the gate and the leaf. A
# balance cell drives one root pin alone. The chain above a root is
# followed up through such cells.
proc spare_root {gate_pin} {
  set gate [sta::sta_to_db_inst [get_cells -of_objects $gate_pin]]
  return [root_below [[$gate findITerm GCLK] getNet] "spare gate [$gate getName]"]
}

# A register branch's root is the input of its topmost buffer, which is a
# balance cell once one has been added above the old root, so the root is
# taken below every balance cell.
proc register_root {root} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $root]]
  if {![regexp {^clk_(balance|routed)_} [$inst getName]]} {
    return $root
  }
  return [root_below [[$inst findITerm X] getNet] [$inst getName]]
}

proc root_below {net owner} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "balance: [$net getName] below $owner drives [llength $loads] pins, not one root"
    }
    set load [lindex $loads 0]
    if {![regexp {^clk_(balance|routed)_} [[$load getInst] getName]]} {
      return [clock_pin $load]
    }
    set net [[[$load getInst] findITerm X] getNet]
  }
}

proc root_driver {root} {
  set net [[sta::sta_to_db_pin $root] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 1 && [regexp {^clk_(balance|routed)_} [$driver getName]]} {
    return $driver
  }
  return ""
}

proc chain_delay {root} {
  set delay 0.0
  set driver [root_driver $root]
  while {$driver ne ""} {
    set input [clock_pin [$driver findITerm A]]
    set output [clock_pin [$driver findITerm X]]
    set delay [expr {$delay + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set driver [root_driver $input]
  }
  return $delay
}

# Take a cell out above a root by hand
# remove_buffers stops the incremental global route (GRT-0703), so both
# nets lose their wires and the root joins the cell's input net.
proc remove_cell {inst root} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach net [list $input_net $output_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict set ::unwired [$input_net getName] 1
  set load [sta::sta_to_db_pin $root]
  $load disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $load connect $input_net
}

set unwired [dict create]
set clock_net [[$block findBTerm clk] getNet]
set branches {}
foreach branch [find_branches $clock_net] {
  if {[lindex $branch 2] eq "spare"} {
    lset branch 0 [spare_root [lindex $branch 0]]
  } elseif {[lindex $branch 2] eq "register"} {
    lset branch 0 [register_root [lindex $branch 0]]
  }
  lappend branches $branch
}
check_branches $clock_net $branches
set means_before [dict create]
foreach branch $branches {
  dict set means_before [get_full_name [lindex $branch 0]] [mean_arrival [lindex $branch 1]]
}
lassign [arrival_ranges $branches] first last spare_first spare_last
set skew_before [expr {$last - $first}]
puts [format "balance: %d branches, registers %.3f to %.3f ns (skew %.3f ns), spare flip-flops %.3f to %.3f ns" \
  [llength $branches] $first $last $skew_before $spare_first $spare_last]

# Choose the common target
# A branch with no balance cell cannot come earlier, so the target is at
# least its mean, and at least each other branch's mean less its chain.
# An early branch without a cell needs a new one, which legalization may
# put far from its root, so the target leaves as few of those as it can,
# then the fewest branches to correct, and is the earliest such target.
# The SRAM clock pins and the spare branches follow the target but do not
# set it.
set step 0.03
set floor 0.0
set candidates {}
set chains [dict create]
foreach branch $branches {
  lassign $branch root pins kind
  dict set chains [get_full_name $root] [chain_delay $root]
  if {$kind ni {register gate}} {
    continue
  }
  set mean [dict get $means_before [get_full_name $root]]
  set floor [expr {max($floor, $mean - [dict get $chains [get_full_name $root]])}]
  lappend candidates $mean
}
lappend candidates $floor
set target ""
set best_score ""
foreach candidate [lsort -real $candidates] {
  if {$candidate < $floor} {
    continue
  }
  set score 0
  dict for {root mean} $means_before {
    if {abs($mean - $candidate) > $step} {
      incr score
      if {$mean < $candidate && [dict get $chains $root] == 0.0} {
        incr score 3
      }
    }
  }
  if {$best_score eq "" || $score < $best_score} {
    set best_score $score
    set target $candidate
  }
}
set off 0
dict for {root mean} $means_before {
  if {abs($mean - $target) > $step} {
    incr off
  }
}
puts [format "balance: target %.3f ns (floor %.3f ns), %d branches more than %.2f ns off it" \
  $target $floor $off $step]

# Record each instance and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wiring [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wiring [$net getName] [net_pins $net]
  }
}

# Correct each branch off the target
# Every change is at the branch root. A balance cell there is resized to
# the kind that brings the mean nearest the target, or removed, and a branch
# still early gets a new cell. Resizing keeps the nets, so the timer reads
# it on the extracted wires. A new cell's own net has no wire yet, which the
# next extraction adds. Functional branches take buffers, whose delay
# switches on every cycle at the least power, and spare branches delay
# cells too.
set buffer_kinds {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
set delay_kinds {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc cell_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}
set global_route_open 0
set added 0
set removed 0
set resized 0
set corrected 0
set log {}
foreach branch $branches {
  lassign $branch root pins kind
  set root_name [get_full_name $root]
  set mean [dict get $means_before $root_name]
  if {abs($mean - $target) <= $step} {
    continue
  }
  if {!$global_route_open} {
    global_route -start_incremental
    set global_route_open 1
  }
  set kinds $buffer_kinds
  if {$kind eq "spare"} {
    lappend kinds {*}$delay_kinds
  }
  set changes {}
  for {set edit 0} {$edit < 4 && abs($mean - $target) > $step} {incr edit} {
    set driver [root_driver $root]
    set options {}

    # Try the balance cell at other sizes
    # A wider cell would move at legalization, so only kinds that fit the
    # cell's own sites are tried.
    if {$driver ne ""} {
      set original [[$driver getMaster] getName]
      foreach cell $kinds {
        if {$cell ne $original && [cell_width $cell] <= [cell_width $original]} {
          replace_cell [get_cells [$driver getName]] $cell
          lappend options [list [mean_arrival $pins] resize $cell]
        }
      }
      replace_cell [get_cells [$driver getName]] $original

      # Estimate the branch without the cell
      set input [clock_pin [$driver findITerm A]]
      set output [clock_pin [$driver findITerm X]]
      lappend options [list [expr {$mean - [get_property $output arrival_max_rise]
        + [get_property $input arrival_max_rise]}] remove ""]
    }

    # Try a new cell at the root
    # The second round adds a cell only where resizing cannot close a wide
    # gap.
    if {$round > 1 && $target - $mean < 0.06} {
      set options [lsort -real -index 0 [lmap option $options {
        list [expr {abs([lindex $option 0] - $target)}] {*}$option}]]
      lassign [lindex $options 0] distance trial action cell
      if {![llength $options] || $distance > abs($mean - $target) - 0.005} {
        break
      }
      if {$action eq "resize"} {
        lappend changes "[$driver getName] [[$driver getMaster] getName] -> $cell"
        replace_cell [get_cells [$driver getName]] $cell
        incr resized
      } else {
        lappend changes "[$driver getName] removed"
        remove_cell $driver $root
        incr removed
      }
      set mean [mean_arrival $pins]
      continue
    }
    set box [[sta::sta_to_db_pin $root] getBBox]
    set new_cell [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $root \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clk_routed_${round}_$added -net_name clk_routed_net_${round}_$added]
    set new_name [get_full_name $new_cell]
    foreach cell $kinds {
      replace_cell [get_cells $new_name] $cell
      lappend options [list [mean_arrival $pins] add $cell]
    }

    # Keep the option nearest the target, if it gains
    set best [lindex [lsort -real -index 0 [lmap option $options {
      list [expr {abs([lindex $option 0] - $target)}] {*}$option}]] 0]
    lassign $best distance trial action cell
    if {$distance > abs($mean - $target) - 0.005} {
      set action none
    }
    if {$action eq "add"} {
      replace_cell [get_cells $new_name] $cell
      lappend changes "$new_name $cell added"
      incr added
    } else {
      remove_cell [sta::sta_to_db_inst $new_cell] $root
    }
    if {$action eq "resize"} {
      lappend changes "[$driver getName] [[$driver getMaster] getName] -> $cell"
      replace_cell [get_cells [$driver getName]] $cell
      incr resized
    } elseif {$action eq "remove"} {
      lappend changes "[$driver getName] removed"
      remove_cell $driver $root
      incr removed
    } elseif {$action eq "none"} {
      break
    }
    set mean [mean_arrival $pins]
  }
  incr corrected
  lappend log [format "balance: %-8s %-60s %5d %.3f -> %.3f ns: %s" $kind $root_name [llength $pins] \
    [dict get $means_before $root_name] $mean [join $changes ", "]]
  puts [lindex $log end]
}
puts "balance: $corrected branches corrected, $added cells added, $removed removed, $resized resized"

# Keep the database as it was when nothing changed
if {!$global_route_open} {
  save_stage $stage
  foreach corner $corners {
    file copy -force $build_dir/${input_stage}_$corner.spef $build_dir/${stage}_$corner.spef
    file mtime $build_dir/${stage}_$corner.spef [clock seconds]
  }
  puts "balance: round $round changed nothing, done in [expr {([clock seconds] - $start) / 60}] min"
  exit
}

# A new cell in front of an SRAM clock pin needs a diode of its own
# (flow/diodes.tcl). The new diodes are legalized with the other new cells.
protect_macro_pins 0

# Legalize only new and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Remove the wires of every touched net
# Only clock nets change pins, and every other net keeps its wires.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [$inst getLocation]
      && ![dict exists $changed $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name flag} $unwired {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set data_nets 0
dict for {name net} $touched {
  if {[$net getSigType] ne "CLOCK"} {
    incr data_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "balance: [dict size $touched] nets to route again, $data_nets of them not clock nets"

# Route the touched nets
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
set route_options [list \
  -output_drc $report_dir/${stage}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1]
detailed_route {*}$route_options
for {set repair 1} {$repair <= 3 && [check_antennas]} {incr repair} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/${stage}_antennas.txt

# Stop on anything that the router left
set markers [count_markers $report_dir/${stage}_drc.rpt]
set antennas [check_antennas]
puts "balance: $markers routing markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
  save_stage ${stage}_failed
  error "balance: the routed design is not clean"
}

# Save before extraction, which drops the router's patches
check_macro_diodes $stage
save_stage $stage

# Measure again on the new extraction
extract_corners $build_dir/$stage
set channel [open $report_dir/${stage}_branches.csv w]
puts $channel "kind,root,registers,before_ns,after_ns"
foreach branch $branches {
  lassign $branch root pins kind
  set root_name [get_full_name $root]
  puts $channel [format "%s,%s,%d,%.3f,%.3f" $kind $root_name [llength $pins] \
    [dict get $means_before $root_name] [mean_arrival $pins]]
}
close $channel
lassign [arrival_ranges $branches] first last spare_first spare_last
set skew_after [expr {$last - $first}]
puts [format "balance: after round %d, registers %.3f to %.3f ns (skew %.3f ns, %.3f before), spare flip-flops %.3f to %.3f ns" \
  $round $first $last $skew_after $skew_before $spare_first $spare_last]
write_stage_summary $stage
# The first round does the correction, and skew that grows there is a fault
# of the round. A later round only refines, on branches that are already
# within a few tens of picoseconds, so one that leaves the skew no smaller
# is dropped: its input database and extraction become its output, and the
# report of branches says so.
if {$skew_after > $skew_before && $round == 1} {
  error [format "balance: skew grew from %.3f to %.3f ns in round %d" $skew_before $skew_after $round]
}
if {$skew_after >= $skew_before} {
  # file copy keeps the source's time, which is older than this stage's
  # stamp, so the copies take the present time or make would run the round
  # again for every later target.
  set now [clock seconds]
  file copy -force $build_dir/$input_stage.odb $build_dir/$stage.odb
  file mtime $build_dir/$stage.odb $now
  foreach corner $corners {
    file copy -force $build_dir/${input_stage}_$corner.spef $build_dir/${stage}_$corner.spef
    file mtime $build_dir/${stage}_$corner.spef $now
  }
  set channel [open $report_dir/${stage}_branches.csv a]
  puts $channel [format "# round %d dropped: skew %.3f ns after it, %.3f ns before; output is %s" \
    $round $skew_after $skew_before $input_stage]
  close $channel
  puts [format "balance: round %d dropped, skew %.3f ns is not below %.3f ns; %s.odb and its extraction are kept as %s" \
    $round $skew_after $skew_before $input_stage $stage]
}
puts "balance: round $round done in [expr {([clock seconds] - $start) / 60}] min"

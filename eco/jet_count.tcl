# Release 1.1 patch: delayed-jet word counter

source flow/setup.tcl
set start [clock seconds]
set ::clock_tree_built 1
open_stage $::env(START_DATABASE)
source flow/backend.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_rules

# Record each net's pins and each cell's place
# Nets whose pins change, or whose cells move, are routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set wiring [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wiring [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}

# Index the registers by their RTL names
# Synthesis appends the flip-flop type after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [$inst getName] \$] 0] $inst
  }
}
puts "jet_count: [dict size $registers] scan flip-flops in release 1.0"

# The database escapes the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  global registers
  set name [db_name $name]
  if {![dict exists $registers $name]} {
    error "jet_count: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "jet_count: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "jet_count: no net $name"
  }
  return $net
}

# Find the patch's inputs in release 1.0
set frame_valid [pin_net [register moment.frame_valid_out] Q]
set frame_delayed_jet [pin_net [register {moment.frame_data_out[39]}] Q]
set register_page [named_net regs.register_page]
set word_high_2 [named_net {regs.word_high[2]}]
set word_low_0 [named_net {regs.word_low[0]}]
set return_data [named_net regs.return_data]
set access_we [pin_net [register regs.access_we] Q]
set busy [pin_net [register regs.busy] Q]
set table_count_0 [pin_net [register {regs.table_count[0]}] Q]
set table_count_1 [pin_net [register {regs.table_count[1]}] Q]
set reference [register regs.busy]

# Remove fill so that the new cells find free sites
# The final stage fills again, and fill cells come back where no new cell
# stands.
remove_fillers
global_route -start_incremental

# Add a cell with its connections
set new_cells {}
proc add_cell {master name connections} {
  global block db new_cells
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "jet_count: no cell $master"
  }
  set inst [odb::dbInst_create $block $library_cell [db_name $name]]
  if {$inst eq "NULL"} {
    error "jet_count: cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block [db_name $name]]
  if {$net eq "NULL"} {
    error "jet_count: cannot create net $name"
  }
  return $net
}

# Buffer a new net for its loads, at most eight a buffer
# Returns one net for each load, in the order given.
proc fan_out {net loads name} {
  set count [llength $loads]
  set groups [expr {($count + 7) / 8}]
  if {$groups <= 1} {
    return [lrepeat $count $net]
  }
  set nets {}
  for {set group 0} {$group < $groups} {incr group} {
    set branch [add_net ${name}_$group]
    add_cell sg13g2_buf_2 ${name}_buffer_$group [list A $net X $branch]
    set size [expr {($count - $group * 8) < 8 ? ($count - $group * 8) : 8}]
    lappend nets {*}[lrepeat $size $branch]
  }
  return $nets
}

# Register the count event
set prefix regs.jet_count_unit
set frame_word_delayed [add_net $prefix.frame_word_delayed]
add_cell sg13g2_and2_1 $prefix.event_and [list A $frame_valid B $frame_delayed_jet X $frame_word_delayed]
set counted [add_net $prefix.counted]
set counted_flop [add_cell sg13g2_sdfrbpq_1 "$prefix.counted\$_DFF_PN0_" [list D $frame_word_delayed Q $counted]]
set flops [list $counted_flop]

# Decode the address
set select_jet_count [add_net regs.select_jet_count]
add_cell sg13g2_and3_1 regs.select_jet_count_and \
  [list A $register_page B $word_high_2 C $word_low_0 X $select_jet_count]

# Decode the write
# For this address the access is never load-only, refused, stalled or sent
# to a lane table, so the write is performed at the deciding cycle: busy,
# with the table counter at zero, and the write flag set.
set count_idle [add_net $prefix.count_idle]
add_cell sg13g2_nor2_1 $prefix.count_idle_nor [list A $table_count_0 B $table_count_1 Y $count_idle]
set write [add_net $prefix.write]
add_cell sg13g2_and4_1 $prefix.write_and \
  [list A $select_jet_count B $access_we C $busy D $count_idle X $write]

# Decode the read
set read_select [add_net regs.jet_read_select]
add_cell sg13g2_and2_1 regs.jet_read_select_and [list A $select_jet_count B $return_data X $read_select]

# Make the count registers and the load multiplexers
set count_nets {}
set start_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend count_nets [add_net "$prefix.count\[$bit\]"]
  lappend start_nets [add_net "$prefix.start\[$bit\]"]
}
set write_nets [fan_out $write [lrepeat 32 x] $prefix.write]
for {set bit 0} {$bit < 32} {incr bit} {
  set access_data [pin_net [register "regs.access_data\[$bit\]"] Q]
  add_cell sg13g2_mux2_1 "$prefix.load_mux\[$bit\]" [list A0 [lindex $count_nets $bit] A1 $access_data \
    S [lindex $write_nets $bit] X [lindex $start_nets $bit]]
}

# Add the count event in groups of four bits
# A bit's carry is the event and every lower bit set. Each group of four
# first forms "all four set"; a group's carry in then takes at most two
# gates, and inside a group the carry is one gate.
set group_all {}
for {set group 0} {$group < 7} {incr group} {
  set low [expr {$group * 4}]
  set net [add_net "$prefix.group_all\[$group\]"]
  add_cell sg13g2_and4_1 "$prefix.group_and\[$group\]" [list A [lindex $start_nets $low] \
    B [lindex $start_nets [expr {$low + 1}]] C [lindex $start_nets [expr {$low + 2}]] \
    D [lindex $start_nets [expr {$low + 3}]] X $net]
  lappend group_all $net
}
set low_half_all [add_net $prefix.low_half_all]
add_cell sg13g2_and4_1 $prefix.low_half_and [list A [lindex $group_all 0] B [lindex $group_all 1] \
  C [lindex $group_all 2] D [lindex $group_all 3] X $low_half_all]
set high_groups_all [add_net $prefix.high_groups_all]
add_cell sg13g2_and3_1 $prefix.high_groups_and [list A [lindex $group_all 4] B [lindex $group_all 5] \
  C [lindex $group_all 6] X $high_groups_all]

# Give the group carries a copy of the event of their own
set event_copy [add_net $prefix.counted_copy]
add_cell sg13g2_buf_2 $prefix.counted_buffer [list A $counted X $event_copy]
set carry_terms [list \
  1 sg13g2_and2_1 [list [lindex $group_all 0]] \
  2 sg13g2_and3_1 [list [lindex $group_all 0] [lindex $group_all 1]] \
  3 sg13g2_and4_1 [list [lindex $group_all 0] [lindex $group_all 1] [lindex $group_all 2]] \
  4 sg13g2_and2_1 [list $low_half_all] \
  5 sg13g2_and3_1 [list $low_half_all [lindex $group_all 4]] \
  6 sg13g2_and4_1 [list $low_half_all [lindex $group_all 4] [lindex $group_all 5]] \
  7 sg13g2_and3_1 [list $low_half_all $high_groups_all]]
set group_carry [list $counted]
foreach {group master terms} $carry_terms {
  set net [add_net "$prefix.group_carry\[$group\]"]
  set connections [list A $event_copy]
  foreach pin {B C D} term $terms {
    if {$term ne ""} {
      lappend connections $pin $term
    }
  }
  lappend connections X $net
  add_cell $master "$prefix.group_carry_and\[$group\]" $connections
  lappend group_carry $net
}

# Add the carry inside each group and form the sums
for {set group 0} {$group < 8} {incr group} {
  set low [expr {$group * 4}]
  set bits [lrange $start_nets $low [expr {$low + 3}]]
  set carry_in [lindex $group_carry $group]
  set carries [list $carry_in]
  set carry [add_net "$prefix.carry\[[expr {$low + 1}]\]"]
  add_cell sg13g2_and2_1 "$prefix.carry_and\[[expr {$low + 1}]\]" [list A $carry_in B [lindex $bits 0] X $carry]
  lappend carries $carry
  set carry [add_net "$prefix.carry\[[expr {$low + 2}]\]"]
  add_cell sg13g2_and3_1 "$prefix.carry_and\[[expr {$low + 2}]\]" \
    [list A $carry_in B [lindex $bits 0] C [lindex $bits 1] X $carry]
  lappend carries $carry
  set carry [add_net "$prefix.carry\[[expr {$low + 3}]\]"]
  add_cell sg13g2_and4_1 "$prefix.carry_and\[[expr {$low + 3}]\]" \
    [list A $carry_in B [lindex $bits 0] C [lindex $bits 1] D [lindex $bits 2] X $carry]
  lappend carries $carry
  for {set offset 0} {$offset < 4} {incr offset} {
    set bit [expr {$low + $offset}]
    set sum [add_net "$prefix.sum\[$bit\]"]
    add_cell sg13g2_xor2_1 "$prefix.sum_xor\[$bit\]" [list A [lindex $bits $offset] B [lindex $carries $offset] X $sum]
    lappend flops [add_cell sg13g2_sdfrbpq_1 "$prefix.count\[$bit\]\$_DFF_PN0_" [list D $sum Q [lindex $count_nets $bit]]]
  }
}

# Add one OR term for each read-data bit
# The existing read mux gives 0 for this address, so the counter is ORed
# between the mux output and the D pin of each done_rdata register.
set read_nets [fan_out $read_select [lrepeat 32 x] regs.jet_read_select]
for {set bit 0} {$bit < 32} {incr bit} {
  set result [register "regs.done_rdata\[$bit\]"]
  set mux_output [pin_net $result D]
  set answer [add_net "regs.jet_read\[$bit\]"]
  [$result findITerm D] disconnect
  add_cell sg13g2_a21o_1 "regs.jet_read_or\[$bit\]" \
    [list A1 [lindex $count_nets $bit] A2 [lindex $read_nets $bit] B1 $mux_output X $answer]
  [$result findITerm D] connect $answer
}
puts "jet_count: [llength $new_cells] logic cells and flip-flops added"

# Place the new cells near their connections
# Each new cell starts at the mean of the pins that it connects to, which
# settles in a few rounds for cells that connect only to new cells. The
# legalizer then moves only the new cells.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] [center $reference]
}
for {set round 0} {$round < 30} {incr round} {
  set moved [dict create]
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK RESET SCAN}} {
        continue
      }
      if {[llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $position $name]} {
          lassign [dict get $position $name] x y
        } else {
          lassign [center $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set moved [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
      dict set moved [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $moved
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Connect the clock, reset and scan enable
# A clock pin joins an existing leaf only close by, so that its arrival
# stays near that of the registers around it.
source eco/jet_count_trees.tcl
foreach pin {CLK RESET_B SCE} {
  set pins($pin) {}
  foreach flop $flops {
    lappend pins($pin) [$flop findITerm $pin]
  }
}
set clock_buffers [hang_on_tree $pins(CLK) [pin_net $reference CLK] clock 60]
set reset_buffers [hang_on_tree $pins(RESET_B) [pin_net $reference RESET_B] reset 150]
set enable_buffers [hang_on_tree $pins(SCE) [pin_net $reference SCE] scan_enable 150]

# Stitch the new flip-flops into the chains
source eco/jet_count_scan.tcl

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "jet_count: %-44s %-18s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Remove the wires of every touched net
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
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "jet_count: [dict size $touched] nets to route"
set channel [open $report_dir/7_jet_count_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# Route the touched nets
global_route -end_incremental -congestion_report_file $report_dir/7_jet_count_congestion.rpt
set route_options [list \
  -output_drc $report_dir/7_jet_count_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/7_jet_count_antennas.txt

# Stop on anything that the router left
set markers [count_markers $report_dir/7_jet_count_drc.rpt]
set antennas [check_antennas]
puts "jet_count: $markers routing markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
  save_stage 5_route_failed
  error "jet_count: the routed patch is not clean"
}

# Save as the routed database that the release's ECO stage repairs
save_stage 5_route
extract_corners $build_dir/5_route
write_stage_summary 7_jet_count
puts "jet_count: done in [expr {([clock seconds] - $start) / 60}] min"

# Release 1.5: the delayed-jet mask, in metal only

source flow/setup.tcl
set start [clock seconds]
set ::clock_tree_built 1
open_stage $::env(START_DATABASE) report
source flow/backend.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_rules

proc fail {message} {
  error "jet_mask: $message"
}

# Record each net's pins and each cell's master and place
# A net whose pins change is routed again, and no cell may change.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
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
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "jet_mask: [dict size $start_cells] cells and [dict size $wiring] signal nets in release 1.4"
global_route -start_incremental

# Index the registers by their RTL names
# Synthesis appends the flip-flop type after a dollar sign, and the
# database escapes the brackets of bus bits.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set registers [lindex [split [$inst getName] \$] 0] $inst
  }
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  global registers
  set key [db_name $name]
  if {![dict exists $registers $key]} {
    fail "no register $name"
  }
  return [dict get $registers $key]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the change's inputs in release 1.4
# perform_write is absorbed by synthesis. For the CONTROL address the
# access is never load-only, refused, stalled or sent to a lane table, so
# the write is performed at the deciding cycle: busy, with the table
# counter at zero, and the write flag set. Every net below is a register
# output or a net that synthesis keeps.
set busy [pin_net [register regs.busy] Q]
set access_we [pin_net [register regs.access_we] Q]
set table_count_0 [pin_net [register {regs.table_count[0]}] Q]
set table_count_1 [pin_net [register {regs.table_count[1]}] Q]
set select_control [named_net regs.select_control]
set return_data [named_net regs.return_data]
set write_data [pin_net [register {regs.access_data[1]}] Q]
set control_reset [pin_net [register regs.load] RESET_B]
set frame_register [register {moment.frame_data_out[39]}]
set frame_term [pin_net $frame_register D]
set read_register [register {regs.done_rdata[1]}]
set read_term [pin_net $read_register D]
foreach name {busy access_we table_count_0 table_count_1 select_control return_data write_data
              control_reset frame_term read_term} {
  puts [format "jet_mask: %-15s net %s" $name [[set $name] getName]]
}

# Read the spare map
set spare_map $::env(SPARE_MAP)
if {![file readable $spare_map]} {
  fail "cannot read the spare map $spare_map"
}
set spares [dict create]
set channel [open $spare_map]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match group,* $line]} {
    continue
  }
  lassign [split $line ,] group name master x y orientation clock
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    fail "spare $name of the map is not a $master in the database"
  }
  dict set spares $name [list $group $inst $clock]
}
close $channel
puts "jet_mask: [dict size $spares] spares in $spare_map"

# Take the nearest unused spare of a kind
set used [dict create]

proc take {kind point function {clock ""}} {
  global spares used
  set best ""
  set best_distance 0
  dict for {name entry} $spares {
    lassign $entry group inst group_clock
    if {[dict exists $used $name] || ![string match spare_g*_$kind $name]} {
      continue
    }
    if {$clock ne "" && $group_clock ne $clock} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no unused spare $kind left for $function"
  }
  dict set used [$best getName] $function
  return $best
}

# Move an input from its tie to a net
# The spare logic cells are dont_touch, which is lifted for each edit and
# set again.
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL"} {
    fail "[$inst getName]/$pin is not tied"
  }
  set driver ""
  foreach other [$tie getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[[$other getInst] getMaster] getName]
    }
  }
  if {![string match sg13g2_tie* $driver]} {
    fail "[$inst getName]/$pin is on [$tie getName], which no tie cell drives"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Give an unconnected output a new net
proc connect_output {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    fail "[$inst getName]/$pin is already connected"
  }
  set net [odb::dbNet_create $block [db_name $name]]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $kept
  return $net
}

# Choose the mask flip-flop by its clock arrival
# The spare gates are left out of the tree's balance, so a spare
# flip-flop's clock can arrive far from the registers'. The mask register
# must keep the skew of clk within its limit, so it comes from a clk group
# whose arrival at the slow corner lies inside the registers' range
# widened by the limit, less a margin for the change's own wiring. Among
# those, the one nearest the change's registers is taken.
set arrival_file $::env(SPARE_ARRIVALS)
if {![file readable $arrival_file]} {
  fail "cannot read the spare arrivals $arrival_file"
}
set skew_limit 0.35
set window_margin 0.03
set channel [open $arrival_file]
set text [read $channel]
close $channel
if {![regexp {clk registers slow: \d+ clock pins, arrival ([0-9.]+) to ([0-9.]+) ns} $text -> earliest latest]} {
  fail "no register arrival range in $arrival_file"
}
set window_low [expr {$latest - $skew_limit + $window_margin}]
set window_high [expr {$earliest + $skew_limit - $window_margin}]
puts [format "jet_mask: clk registers arrive %.3f to %.3f ns, mask flip-flop window %.3f to %.3f ns" \
  $earliest $latest $window_low $window_high]
set arrivals [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(spare_g\d\d_flop_\d)/CLK,([0-9.]+)$} $line -> name arrival]} {
    dict set arrivals $name $arrival
  }
}
if {[dict size $arrivals] == 0} {
  fail "no spare flip-flop arrival in $arrival_file"
}

set anchors [list $frame_register $read_register [register {regs.access_data[1]}] [register regs.load]]
set xs {}
set ys {}
foreach inst $anchors {
  lassign [center $inst] x y
  lappend xs $x
  lappend ys $y
}
set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

set mask_flop ""
set best_distance 0
dict for {name arrival} $arrivals {
  lassign [dict get $spares $name] group inst clock
  if {$clock ne "clk" || $arrival < $window_low || $arrival > $window_high} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
  if {$mask_flop eq "" || $distance < $best_distance} {
    set mask_flop $inst
    set best_distance $distance
  }
}
if {$mask_flop eq ""} {
  fail "no clk spare flip-flop arrives inside the window"
}
set mask_group [lindex [dict get $spares [$mask_flop getName]] 0]
set mask_gate [$block findInst spare_g${mask_group}_gate]
dict set used [$mask_flop getName] "mask register"
dict set used [$mask_gate getName] "mask register clock gate"
puts [format "jet_mask: mask register %s, clock arrival %.3f ns at the slow corner" \
  [$mask_flop getName] [dict get $arrivals [$mask_flop getName]]]

# Build the write term
# write = busy & access_we & ~table_count[0] & ~table_count[1] & select_control
# Its gates are taken near the mask register's gate, which they drive.
set write_point [center $mask_gate]
set busy_we_gate [take nand2_* $write_point "write term"]
set idle_gate [take nor2_* $write_point "write term"]
set idle_select_gate [take nand2_* $write_point "write term"]
set write_gate [take nor2_* $write_point "write term"]
connect_input $busy_we_gate A $busy
connect_input $busy_we_gate B $access_we
set busy_we_n [connect_output $busy_we_gate Y regs.jet_mask_busy_we_n]
connect_input $idle_gate A $table_count_0
connect_input $idle_gate B $table_count_1
set idle [connect_output $idle_gate Y regs.jet_mask_idle]
connect_input $idle_select_gate A $idle
connect_input $idle_select_gate B $select_control
set idle_select_n [connect_output $idle_select_gate Y regs.jet_mask_idle_select_n]
connect_input $write_gate A $busy_we_n
connect_input $write_gate B $idle_select_n
set write [connect_output $write_gate Y regs.jet_mask_write]

# Connect the mask register
# The gate opens on the write term in functional use and on scan_en in
# shift, so the flip-flop keeps its place on the chain.
connect_input $mask_gate GATE $write
connect_input $mask_flop D $write_data
connect_input $mask_flop RESET_B $control_reset
set mask_iterm [$mask_flop findITerm Q]
set jet_mask [$mask_iterm getNet]
if {$jet_mask eq "NULL"} {
  fail "[$mask_flop getName]/Q is not on a scan chain"
}

# Mask frame bit 39
# A multiplexer with its A1 left on the tie gives 0 while the mask is set,
# in one gate.
set frame_mux [take mux2 [center $frame_register] "frame bit 39"]
[$frame_register findITerm D] disconnect
connect_input $frame_mux A0 $frame_term
connect_input $frame_mux S $jet_mask
set frame_masked [connect_output $frame_mux X {moment.frame_word_masked[39]}]
[$frame_register findITerm D] connect $frame_masked

# Add the mask to read data bit 1
# Bit 1 of the read mux is 0 whenever CONTROL is selected, so a multiplexer
# that selects the mask under select_control and return_data stands for
# the OR of the two.
set read_point [center $read_register]
set read_select_gate [take nand2_* $read_point "read bit 1"]
set read_select_inverter [take inv_* $read_point "read bit 1"]
set read_mux [take mux2 $read_point "read bit 1"]
connect_input $read_select_gate A $select_control
connect_input $read_select_gate B $return_data
set read_select_n [connect_output $read_select_gate Y regs.jet_mask_read_select_n]
connect_input $read_select_inverter A $read_select_n
set read_select [connect_output $read_select_inverter Y regs.jet_mask_read_select]
[$read_register findITerm D] disconnect
connect_input $read_mux A0 $read_term
connect_input $read_mux A1 $jet_mask
connect_input $read_mux S $read_select
set read_masked [connect_output $read_mux X {regs.read_word_masked[1]}]
[$read_register findITerm D] connect $read_masked

# Name the used spares' functions for the spare map
dict for {name function} $used {
  set inst [$block findInst $name]
  odb::dbStringProperty_create $inst spare_function $function
  lassign [dict get $spares $name] group
  lassign [$inst getLocation] x y
  puts [format "jet_mask: used %-22s %-18s group %s at %8.2f %8.2f  %s" $name \
    [[$inst getMaster] getName] $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $function]
}
puts "jet_mask: [dict size $used] spares used"

# Stop on any cell that changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    fail "cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "cell $name was changed or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  fail "cells were removed"
}

# Remove the wires of every changed net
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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "jet_mask: [dict size $touched] changed nets to route"
set channel [open $report_dir/7_jet_mask_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# Route the changed nets on Metal2 to Metal5
# Every other net keeps its wires. The routing layers are the flow's,
# Metal2 to Metal5, so the router reaches the spare pins with Via1 from
# above and Metal1, a base layer, gains no wire.
global_route -end_incremental -congestion_report_file $report_dir/7_jet_mask_congestion.rpt
set route_options [list \
  -output_drc $report_dir/7_jet_mask_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1]
detailed_route {*}$route_options

# Repair antennas with layer jumpers first
# The flow's diodes are base-layer cells, so a metal-only change may not
# add them.
set antennas [check_antennas -report_file $report_dir/7_jet_mask_antennas_routed.txt]
if {$antennas > 0} {
  puts "jet_mask: $antennas antenna violations after routing, repaired with jumpers"
  repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $report_dir/7_jet_mask_antennas_jumpers.txt]
}

# Read the violating net and pin of each antenna violation
proc antenna_violations {report} {
  set channel [open $report]
  set net ""
  set pin ""
  set found {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend found [list $net $pin]
    }
  }
  close $channel
  return [lsort -unique $found]
}

# Then with the spare diode nearest each violating pin
if {$antennas > 0} {
  set violations [antenna_violations $report_dir/7_jet_mask_antennas_jumpers.txt]
  if {[llength $violations] == 0} {
    fail "$antennas antenna violations, but none read from the report"
  }
  global_route -start_incremental
  set repaired [dict create]
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      fail "cannot find the antenna violation's net $net_name or pin $pin_name"
    }
    set diode [take diode [center [$iterm getInst]] "antenna diode"]
    set diode_pin [$diode findITerm A]
    if {[$diode_pin getNet] ne "NULL"} {
      fail "[$diode getName]/A is already connected"
    }
    set kept [$diode isDoNotTouch]
    $diode setDoNotTouch 0
    $diode_pin connect $net
    $diode setDoNotTouch $kept
    odb::dbStringProperty_create $diode spare_function "antenna diode"
    dict set repaired $net_name $net
    dict set touched $net_name $net
    puts "jet_mask: [$diode getName] protects $pin_name on $net_name"
  }
  dict for {name net} $repaired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
  set antennas [check_antennas]
}
check_antennas -report_file $report_dir/7_jet_mask_antennas.txt
set channel [open $report_dir/7_jet_mask_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# Stop on anything that the router left
set markers [count_markers $report_dir/7_jet_mask_drc.rpt]
puts "jet_mask: $markers routing markers, $antennas antenna violations"
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  fail "the router or the antenna repair added cells"
}
if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
  save_stage 6_final_failed
  fail "the routed change is not clean"
}

# Save the routed change
# eco/jet_mask_vias.py then puts the changed nets' Via1 back on release
# 1.4's Metal1, and eco/jet_mask_final.tcl writes and times the result.
save_stage 7_jet_mask_routed
puts "jet_mask: routed in [expr {([clock seconds] - $start) / 60}] min"

# Spare cell rules

set database build/djc_top/3_place.odb
set flow_dir flow
foreach {variable name} {database DATABASE flow_dir FLOW_DIR} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

proc abort {message} {
  puts "FAIL: $message"
  exit 1
}

set failures {}
proc check {name condition detail {examples {}}} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  pass  $name: $detail"
  } else {
    puts "  FAIL  $name: $detail"
    lappend failures $name
  }
  foreach line [lrange $examples 0 4] {
    puts "        $line"
  }
  if {[llength $examples] > 5} {
    puts "        and [expr {[llength $examples] - 5}] more"
  }
}

foreach path [list $database $flow_dir/floorplan.tcl] {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
}

# Read the macro halo from the floorplan script
set channel [open $flow_dir/floorplan.tcl]
set values [regexp -all -inline -line {^\s*set\s+halo\s+(\S+)\s*$} [read $channel]]
close $channel
if {[llength $values] != 2 || ![string is double -strict [lindex $values 1]]} {
  abort "found no single numeric halo setting in $flow_dir/floorplan.tcl"
}
set halo [lindex $values 1]

# Rules of a group
set group_count 56
set group_cells {
  inv_0 inv_2 inv_1 inv_2 nand2_0 nand2_2 nand2_1 nand2_2 nor2_0 nor2_2
  nor2_1 nor2_2 a21oi a21oi_2 o21ai o21ai_1 xor2 xor2_1 xnor2 xnor2_1
  mux2 mux2_2 buf buf_4 flop_0 sdfrbpq_1 flop_1 sdfrbpq_1 gate slgcp_1
  diode antennanp tielo_0 tielo tielo_1 tielo tielo_2 tielo tielo_3 tielo
  tiehi tiehi
}
set sequential_cells {flop_0 flop_1 gate}
set tie_limit 8
set distance_limit 120.0
set compute_chains 7

puts "reading $database"
if {[catch {read_db $database} message]} {
  abort "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match sg13g2_dlygate* $name]}]
}

# Follow a net back through buffers, inverters and delay cells
# Returns the kind of source (port, pin or none), its name or pin, and the
# number of inverters passed.
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list pin $driver $inversions]
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

proc pin_source {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list none "" 0]
  }
  return [source_of [$iterm getNet]]
}

# Collect the input pins and output ports behind buffers, inverters and delay cells
# Antenna diodes are skipped, since the flow's antenna repair may hang one on
# a spare net and it takes no signal.
proc sinks_of {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {![is_repeater [$inst getMaster]]} {
        lappend sinks [pin_name $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [$bterm getName]
      }
    }
  }
  return $sinks
}

# Find the spares by name
set groups [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d\d)_(.+)$} [$inst getName] -> group name]} {
    dict set groups $group $name $inst
    incr spare_count
  }
}
if {$spare_count == 0} {
  abort "no spare cell in $database"
}
set group_names [lsort [dict keys $groups]]
puts "spares: $spare_count cells in [llength $group_names] groups"

# Read the used spares from the change's spare map
# The map's function column names each spare that a metal-only change takes
# into use. Such a spare is exempt from the tie rules on the pins that the
# change moved, and every other spare is held to the rules as placed.
set used [dict create]
if {[info exists ::env(SPARE_MAP)]} {
  set spare_map $::env(SPARE_MAP)
  if {![file readable $spare_map]} {
    abort "cannot read the spare map $spare_map"
  }
  puts "reading used spares from $spare_map"
  set channel [open $spare_map]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set lines [lsearch -all -inline -not -glob $lines "#*"]
  if {[lindex $lines 0] ne "group,instance,cell,x_um,y_um,orientation,clock,function"} {
    abort "$spare_map has no function column: [lindex $lines 0]"
  }
  set listed 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 8} {
      abort "$spare_map: cannot parse \"$line\""
    }
    lassign $fields group name cell
    set inst [$block findInst $name]
    if {![regexp {^spare_g\d\d_} $name] || $inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
      abort "$spare_map lists $name as $cell, which $database does not hold"
    }
    incr listed
    if {[lindex $fields 7] ne ""} {
      dict set used $name [lindex $fields 7]
    }
  }
  if {$listed != $spare_count} {
    abort "$spare_map lists $listed spares, $database holds $spare_count"
  }
  puts "spares: [dict size $used] in use by the map"

  # Find the pins that the change moved on each used spare
  source [file join [file dirname [info script]] spare_use.tcl]
  set used_pins [dict create]
  foreach name [dict keys $used] {
    dict set used_pins $name [lmap entry [spare_use [$block findInst $name]] {lindex $entry 0}]
  }
}

proc spare {group name} {
  global groups
  if {[dict exists $groups $group $name]} {
    return [dict get $groups $group $name]
  }
  return NULL
}

proc spare_pin {group name pin} {
  set inst [spare $group $name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $pin]
}

# Check the group count and contents
set expected {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend expected [format %02d $group]
}
set missing {}
foreach group $expected {
  if {$group ni $group_names} {
    lappend missing $group
  }
}
set extra {}
foreach group $group_names {
  if {$group ni $expected} {
    lappend extra $group
  }
}
check "group count" {[llength $group_names] == $group_count && $missing eq {} && $extra eq {}} \
  "[llength $group_names] groups, specified $group_count (00 to [lindex $expected end]), missing {$missing}, unexpected {$extra}"

set wrong {}
foreach group $group_names {
  foreach {name cell} $group_cells {
    set inst [spare $group $name]
    if {$inst eq "NULL"} {
      lappend wrong "spare_g${group}_$name is missing"
    } elseif {[[$inst getMaster] getName] ne "sg13g2_$cell"} {
      lappend wrong "spare_g${group}_$name is [[$inst getMaster] getName], expected sg13g2_$cell"
    }
  }
  foreach name [dict keys [dict get $groups $group]] {
    if {![dict exists $group_cells $name]} {
      lappend wrong "spare_g${group}_$name is not a spare of the group"
    }
  }
}
check "group contents" {$wrong eq {}} \
  "[expr {[llength $group_cells] / 2}] cells in each group, [llength $wrong] faults" $wrong

# Check the ties
set low_held 0
set high_held 0
set wrong_low {}
set wrong_high {}
set open_inputs {}
set tie_loads {}
set exempt {}
foreach group $group_names {
  foreach {name cell} $group_cells {
    set inst [spare $group $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || $name eq "diode"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set connected [expr {$net ne "NULL"}]
      if {$connected && [lindex [source_of $net] 0] eq "none"} {
        set connected 0
      }
      if {!$connected} {
        lappend open_inputs [pin_name $iterm]
      }
      if {$pin eq "RESET_B"} {
        set polarity high
      } elseif {$name ni $sequential_cells || $pin in {D GATE}} {
        set polarity low
      } else {
        continue
      }
      set tie ""
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set tie [$driver getInst]
          }
        }
      }
      set tie_name [expr {$tie eq "" ? "no driver" : [$tie getName]}]
      if {$polarity eq "low"} {
        incr low_held
        if {![regexp "^spare_g${group}_tielo_\[0-3\]\$" $tie_name] || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
          if {[dict exists $used [$inst getName]] && $pin in [dict get $used_pins [$inst getName]]} {
            lappend exempt [pin_name $iterm]
          } else {
            lappend wrong_low "[pin_name $iterm] on $tie_name"
          }
        }
      } else {
        incr high_held
        if {$tie_name ne "spare_g${group}_tiehi" || [[$tie getMaster] getName] ne "sg13g2_tiehi"} {
          if {[dict exists $used [$inst getName]] && $pin in [dict get $used_pins [$inst getName]]} {
            lappend exempt [pin_name $iterm]
          } else {
            lappend wrong_high "[pin_name $iterm] on $tie_name"
          }
        }
      }
    }
  }
  foreach name {tielo_0 tielo_1 tielo_2 tielo_3 tiehi} {
    set inst [spare $group $name]
    if {$inst eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [[$iterm getNet] getBTerms]]
    }
    lappend tie_loads [list [$inst getName] $loads]
  }
}
set note [expr {[info exists spare_map] ? ", [llength $exempt] pins of used spares exempt" : ""}]
check "low ties" {$wrong_low eq {} && $low_held > 0} \
  "$low_held low pins, [llength $wrong_low] off their group's tielo cells$note" $wrong_low
check "high ties" {$wrong_high eq {} && $high_held > 0} \
  "$high_held RESET_B pins, [llength $wrong_high] off their group's tiehi cell" $wrong_high
set over {}
foreach entry $tie_loads {
  if {[lindex $entry 1] > $tie_limit} {
    lappend over "[lindex $entry 0] has [lindex $entry 1] loads"
  }
}
set tie_loads [lsort -integer -decreasing -index 1 $tie_loads]
check "tie loads" {$over eq {} && $tie_loads ne {}} \
  "[llength $tie_loads] tie cells, most loads [lindex $tie_loads 0 1] on [lindex $tie_loads 0 0], limit $tie_limit" $over
check "open inputs" {$open_inputs eq {}} \
  "[llength $open_inputs] spare inputs without a driver, the diode's A aside" $open_inputs

# Check the clocking
set group_domain [dict create]
set wrong_enable {}
set wrong_gated {}
set wrong_clock {}
foreach group $group_names {
  set gate [spare $group gate]
  if {$gate eq "NULL"} {
    lappend wrong_clock "group $group has no gate"
    continue
  }
  lassign [pin_source [$gate findITerm GATE]] kind source
  if {($kind ne "pin" || [[[$source getInst] getMaster] getName] ne "sg13g2_tielo")
      && !([dict exists $used [$gate getName]] && "GATE" in [dict get $used_pins [$gate getName]])} {
    lappend wrong_enable "[$gate getName]/GATE is not tied low"
  }
  lassign [pin_source [$gate findITerm SCE]] kind source inversions
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
    lappend wrong_enable "[$gate getName]/SCE comes from $kind [expr {$kind eq {pin} ? [pin_name $source] : $source}]"
  }
  lassign [pin_source [$gate findITerm CLK]] kind source
  if {$kind eq "port" && $source in {clk cfg_clk}} {
    dict set group_domain $group $source
  } else {
    lappend wrong_clock "[$gate getName]/CLK comes from $kind [expr {$kind eq {pin} ? [pin_name $source] : $source}]"
  }

  set flop_clocks {}
  foreach name {flop_0 flop_1} {
    lappend flop_clocks "spare_g${group}_$name/CLK"
    set iterm [spare_pin $group $name CLK]
    lassign [pin_source $iterm] kind source
    if {$kind ne "pin" || [pin_name $source] ne "[$gate getName]/GCLK"} {
      lappend wrong_gated "spare_g${group}_$name/CLK is not on [$gate getName]/GCLK"
    }
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    lappend wrong_gated "[$gate getName]/GCLK is unconnected"
  } elseif {[lsort [sinks_of $gated]] ne [lsort $flop_clocks]} {
    lappend wrong_gated "[$gate getName]/GCLK reaches {[lsort [sinks_of $gated]]}"
  }
}
check "gate enables" {$wrong_enable eq {}} \
  "[llength $group_names] gates, [llength $wrong_enable] with GATE not tied low or SCE off the scan_en tree" $wrong_enable
check "gated clocks" {$wrong_gated eq {}} \
  "[llength $wrong_gated] flip-flop or GCLK faults" $wrong_gated
set clk_groups [llength [lsearch -all [dict values $group_domain] clk]]
set cfg_groups [llength [lsearch -all [dict values $group_domain] cfg_clk]]
check "gate clocks" {$wrong_clock eq {} && $clk_groups > 0 && $cfg_groups > 0} \
  "$clk_groups groups on clk, $cfg_groups on cfg_clk, [llength $wrong_clock] untraced" $wrong_clock

# Check dont_touch
set wrong {}
set held 0
foreach group $group_names {
  foreach {name cell} $group_cells {
    set inst [spare $group $name]
    if {$inst eq "NULL"} {
      continue
    }
    set want [expr {$name ni $sequential_cells}]
    incr held $want
    if {[$inst isDoNotTouch] != $want} {
      lappend wrong "[$inst getName] dont_touch [$inst isDoNotTouch], expected $want"
    }
  }
}
check "dont_touch" {$wrong eq {}} "$held held, flip-flops and gates free, [llength $wrong] faults" $wrong

# Bound the groups
set group_boxes {}
foreach group $group_names {
  set box {}
  foreach inst [dict values [dict get $groups $group]] {
    set cell [$inst getBBox]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  lappend group_boxes [list $group {*}[lmap value $box {um $value}]]
}

proc box_distance {x y box} {
  lassign $box group x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

# Check the distance from every cell to its nearest group
# Cells are binned on a 50 um grid, and each bin keeps only the groups that
# can be nearest to some point of it, to avoid 56 distances a cell.
set bin 50.0
set candidates [dict create]
set worst 0.0
set worst_cell none
set counted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  set x [um [expr {([$cell xMin] + [$cell xMax]) / 2.0}]]
  set y [um [expr {([$cell yMin] + [$cell yMax]) / 2.0}]]
  set key "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
  if {![dict exists $candidates $key]} {
    lassign [split $key ,] column row
    set bx0 [expr {$column * $bin}]
    set by0 [expr {$row * $bin}]
    set bx1 [expr {$bx0 + $bin}]
    set by1 [expr {$by0 + $bin}]
    set bound 1e12
    foreach box $group_boxes {
      lassign $box group x0 y0 x1 y1
      set far [expr {hypot(max(abs($bx0 - $x0), abs($bx0 - $x1), abs($bx1 - $x0), abs($bx1 - $x1)),
                           max(abs($by0 - $y0), abs($by0 - $y1), abs($by1 - $y0), abs($by1 - $y1)))}]
      set bound [expr {min($bound, $far)}]
    }
    set near {}
    foreach box $group_boxes {
      lassign $box group x0 y0 x1 y1
      set dx [expr {max($x0 - $bx1, 0.0, $bx0 - $x1)}]
      set dy [expr {max($y0 - $by1, 0.0, $by0 - $y1)}]
      if {hypot($dx, $dy) <= $bound} {
        lappend near $box
      }
    }
    dict set candidates $key $near
  }
  set nearest 1e12
  foreach box [dict get $candidates $key] {
    set nearest [expr {min($nearest, [box_distance $x $y $box])}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  incr counted
}
check "distance" {$counted > 0 && $worst <= $distance_limit} \
  [format "%d cells, worst %.2f um at %s, limit %.0f um" $counted $worst $worst_cell $distance_limit]

# Collect scan inputs and scan outputs behind buffers and lockup latches
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[is_repeater $master] || ($pin eq "D" && [string match sg13g2_dl\[hl\]* [$master getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
  }
  return $loads
}

# Follow each chain from scan_in to scan_out
set chain_of [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain <= $compute_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "chain $chain: scan_in\[$chain\] missing or unconnected"
    lappend lengths 0
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set last scan_in\[$chain\]
  while {1} {
    if {[llength $loads] != 1} {
      lappend broken "chain $chain: $last reaches [llength $loads] scan pins"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain: ends on $load"
      }
      break
    }
    if {[dict exists $chain_of [$load getName]]} {
      lappend broken "chain $chain: meets [$load getName] a second time"
      break
    }
    dict set chain_of [$load getName] $chain
    incr length
    set last [$load getName]
    set loads {}
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  lappend lengths $length
}

# Check the spare flip-flops' chains
set wrong $broken
set spare_flops 0
foreach group $group_names {
  set domain [expr {[dict exists $group_domain $group] ? [dict get $group_domain $group] : "unknown"}]
  foreach name {flop_0 flop_1} {
    set inst [spare $group $name]
    if {$inst eq "NULL"} {
      continue
    }
    incr spare_flops
    lassign [pin_source [$inst findITerm SCE]] kind source inversions
    if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
      lappend wrong "[$inst getName]/SCE is off the scan_en tree"
    }
    if {![dict exists $chain_of [$inst getName]]} {
      lappend wrong "[$inst getName] is on no chain"
      continue
    }
    set chain [dict get $chain_of [$inst getName]]
    set chain_domain [expr {$chain < $compute_chains ? "clk" : "cfg_clk"}]
    if {$domain ne $chain_domain} {
      lappend wrong "[$inst getName] on $domain is on chain $chain of $chain_domain"
    }
  }
}
check "spare chains" {$wrong eq {} && $spare_flops > 0} \
  "$spare_flops spare flip-flops, [llength $wrong] off a chain of their own domain" $wrong

set compute_lengths [lrange $lengths 0 [expr {$compute_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$compute_lengths]
set longest [tcl::mathfunc::max {*}$compute_lengths]
check "chain balance" {$broken eq {} && $longest - $shortest <= 1 && $shortest > 0} \
  "compute chains $shortest to $longest flip-flops ({$compute_lengths}), configuration chain [lindex $lengths end]"

# Place a master's box as its instance stands
# Row cells are only flipped, never turned, so four orientations suffice.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {abort "[$inst getName] stands in orientation [$inst getOrient]"}
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Collect the spares' signal pin shapes on Metal1 and Metal2
set access_layers {Metal1 Metal2}
set pin_shapes {}
foreach group $group_names {
  foreach inst [dict values [dict get $groups $group]] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $access_layers} {
            lappend pin_shapes [list [pin_name $iterm] [[$box getTechLayer] getName] [placed_box $inst $box]]
          }
        }
      }
    }
  }
}
if {$pin_shapes eq {}} {
  abort "found no Metal1 or Metal2 pin shape on the spares"
}

# Collect obstructions, routing blockages and supply shapes near the groups
set group_area {}
foreach box $group_boxes {
  lassign $box group x0 y0 x1 y1
  lappend group_area [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
proc near_groups {box} {
  global group_area
  foreach area $group_area {
    if {[boxes_overlap $box $area]} {
      return 1
    }
  }
  return 0
}
set blockers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $access_layers} {
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[near_groups $shape]} {
      lappend blockers [list "routing blockage" [$layer getName] $shape]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $access_layers} {
      set shape [placed_box $inst $box]
      if {[near_groups $shape]} {
        lappend blockers [list "[$inst getName] obstruction" [$layer getName] $shape]
      }
    }
  }
}
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
        if {[$layer getName] in $access_layers} {
          incr supply_shapes
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[near_groups $shape]} {
            lappend blockers [list "[$net getName] wire" [$layer getName] $shape]
          }
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $access_layers} {
          incr supply_shapes
          set shape [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          if {[near_groups $shape]} {
            lappend blockers [list "[$net getName] via" [$layer getName] $shape]
          }
        }
      }
    }
  }
}
if {$supply_shapes == 0} {
  abort "found no Metal1 or Metal2 supply shape in $database"
}

# Check that no blocking shape covers a spare pin
set covered {}
foreach pin $pin_shapes {
  lassign $pin name layer shape
  foreach blocker $blockers {
    lassign $blocker what blocker_layer blocker_shape
    if {[boxes_overlap $shape $blocker_shape] && ($layer eq "Metal1" || $blocker_layer eq "Metal2")} {
      lappend covered "$name $layer under $what on $blocker_layer"
    }
  }
}
check "pin access" {$covered eq {}} \
  "[llength $pin_shapes] pin shapes, $supply_shapes Metal1 and Metal2 supply shapes, [llength $blockers] near the groups, [llength $covered] covered" $covered

# Check that no spare lies in a macro halo or a blocked gap
set margin [expr {round($halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list "[$inst getName] halo" \
      [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list "placement blockage" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set inside {}
foreach group $group_names {
  foreach inst [dict values [dict get $groups $group]] {
    set cell [$inst getBBox]
    set shape [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    foreach keep_out $keep_outs {
      if {[boxes_overlap $shape [lindex $keep_out 1]]} {
        lappend inside "[$inst getName] in [lindex $keep_out 0]"
      }
    }
  }
}
check "keep-outs" {$inside eq {} && $keep_outs ne {}} \
  "[llength $keep_outs] keep-outs (macro halos of $halo um and blocked gaps), [llength $inside] spares inside" $inside

# Check that the map lists every spare in use
if {[info exists spare_map]} {
  set unlisted {}
  set idle {}
  set in_use 0
  foreach group $group_names {
    foreach inst [dict values [dict get $groups $group]] {
      set use [spare_use $inst]
      if {$use ne {}} {
        incr in_use
      }
      if {$use ne {} && ![dict exists $used [$inst getName]]} {
        lappend unlisted "[$inst getName] is in use ([join $use {, }]) but not listed as used in $spare_map"
      } elseif {$use eq {} && [dict exists $used [$inst getName]]} {
        lappend idle "[$inst getName] is listed as \"[dict get $used [$inst getName]]\" but is not in use"
      }
    }
  }
  check "used spares" {$unlisted eq {} && $idle eq {}} \
    "$in_use spares in use by their connections, [dict size $used] listed as used, [llength $unlisted] unlisted, [llength $idle] idle" \
    [concat $unlisted $idle]
}

# Report the verdict
if {$failures ne {}} {
  puts "FAIL: [llength $failures] spare rules broken: [join $failures {, }]"
  exit 1
}
puts "PASS: spare rules hold for [llength $group_names] groups of [expr {[llength $group_cells] / 2}] cells"

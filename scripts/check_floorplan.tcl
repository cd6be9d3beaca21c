# Floorplan and scan rules

source [file join [file dirname [info script]] north_pin_order.tcl]

set floorplan_database build/djc_top/2_floorplan.odb
set placed_database build/djc_top/3_place.odb
set flow_dir flow
foreach {variable name} {floorplan_database FLOORPLAN_DATABASE placed_database DATABASE flow_dir FLOW_DIR} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

proc abort {message} {
  puts "FAIL: $message"
  exit 1
}

set failures {}
proc check {name condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  pass  $name: $detail"
  } else {
    puts "  FAIL  $name: $detail"
    lappend failures $name
  }
}

foreach path [list $floorplan_database $placed_database $flow_dir/setup.tcl $flow_dir/floorplan.tcl] {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
}

# Read a plain 'set NAME VALUE' line of a flow script
proc setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text]
  if {[llength $values] != 2} {
    abort "found [expr {[llength $values] / 2}] settings of $name in $file, expected one"
  }
  return [lindex $values 1]
}

set target_utilization [setting $flow_dir/floorplan.tcl utilization]
set keep_out [setting $flow_dir/floorplan.tcl halo]
set signal_layers [setting $flow_dir/setup.tcl signal_layers]
if {![regexp {^Metal\d-(Metal\d)$} $signal_layers -> top_layer] || ![string is double -strict $target_utilization]
    || ![string is double -strict $keep_out]} {
  abort "cannot parse utilization $target_utilization, halo $keep_out or signal layers $signal_layers"
}
puts "settings: utilization $target_utilization, macro halo $keep_out um, signal layers $signal_layers"

proc is_flop {master} {
  return [string match sg13g2_*df* [$master getName]]
}

proc is_scan_flop {master} {
  return [expr {[is_flop $master] && [$master findMTerm SCD] ne "NULL"}]
}

proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match sg13g2_dlygate* $name]}]
}

# Sum standard-cell and macro area in um2
# A plain flip-flop counts at the area of its scan twin, because scan
# replacement may follow the floorplan.
proc cell_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin
    if {[[$block getDataBase] findMaster $twin] ne "NULL"} {
      set master [[$block getDataBase] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Check utilization at the floorplan
# Utilization is cells and macros over the core, as the sizing formula and
# the sign-off figure define it.
puts "reading $floorplan_database"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [cell_areas $floorplan_block] cells macros
set core_area [core_area $floorplan_block]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "floorplan: cells with scan %.0f um2, macros %.0f um2, core %.0f um2, cells over the core less macros %.2f %%" \
  $cells $macros $core_area [expr {100.0 * $cells / ($core_area - $macros)}]]
check "utilization setting" {$target_utilization == 0.53} "$target_utilization, specified 0.53"
check "floorplan utilization" {abs($utilization - 100.0 * $target_utilization) <= 1.0} \
  [format "%.2f %%" $utilization]

# Load the placed database
puts "reading $placed_database"
read_db $placed_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [cell_areas $block] cells macros
puts [format "placed: utilization %.2f %%, cells %.0f um2" [expr {100.0 * ($cells + $macros) / [core_area $block]}] $cells]

# Check the outline
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
check "outline" {abs($width / $height / 2.0 - 1.0) <= 0.01} [format "%.2f x %.2f um, ratio %.4f" $width $height [expr {$width / $height}]]

# Find the lane macros
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x16_c2_bm_bist"} {
    continue
  }
  if {![regexp {lane[^0-9.]*([0-3])} [$inst getName] -> lane] || [dict exists $lanes $lane]} {
    abort "cannot tell the lane of macro [$inst getName]"
  }
  dict set lanes $lane $inst
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
  abort "lane macros found: [dict keys $lanes], expected 0 to 3"
}

# Check macro orientation, corners and order
set tolerance [expr {round(0.01 * $dbu)}]
set previous [$core xMin]
foreach lane {0 1 2 3} {
  set inst [dict get $lanes $lane]
  set box [$inst getBBox]
  set flush_top [expr {abs([$box yMax] - [$core yMax]) <= $tolerance}]
  set west [expr {$lane < 2 ? [$box xMax] <= [$die xMax] / 2 : [$box xMin] >= [$die xMax] / 2}]
  check "lane $lane macro" {[$inst getOrient] eq "R0" && $flush_top && $west && [$box xMin] >= $previous} \
    [format "%s at (%.2f, %.2f), %s, top edge %.2f um below the core's" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] \
      [expr {double([$core yMax] - [$box yMax]) / $dbu}]]
  set previous [$box xMax]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west_gap [expr {[[[dict get $lanes 0] getBBox] xMin] - [$core xMin]}]
set east_gap [expr {[$core xMax] - [[[dict get $lanes 3] getBBox] xMax]}]
check "macro corners" {$west_gap < $site_width && $east_gap < $site_width} \
  [format "lane 0 %.2f um from the west core edge, lane 3 %.2f um from the east" \
    [expr {double($west_gap) / $dbu}] [expr {double($east_gap) / $dbu}]]

# A side is kept out when a hard halo or one hard blockage covers the band of
# the halo's width along it, or when no row reaches into that band.
proc kept_out {inst side band} {
  global block
  lassign $band x1 y1 x2 y2
  set halo [$inst getHalo]
  if {$halo ne "NULL" && ![$halo isSoft]} {
    set width [$halo [dict get {south yMin west xMin east xMax} $side]]
    set depth [expr {$side eq "south" ? $y2 - $y1 : $x2 - $x1}]
    if {$width >= $depth} {
      return 1
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 0
    }
  }
  return 1
}

# Check keep-outs on every macro side that faces the core
set band_width [expr {round($keep_out * $dbu)}]
foreach lane {0 1 2 3} {
  set inst [dict get $lanes $lane]
  set box [$inst getBBox]
  set bands [list south [list [$box xMin] [expr {[$box yMin] - $band_width}] [$box xMax] [$box yMin]]]
  if {[$box xMin] - [$core xMin] >= $site_width} {
    lappend bands west [list [expr {[$box xMin] - $band_width}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$core xMax] - [$box xMax] >= $site_width} {
    lappend bands east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band_width}] [$box yMax]]
  }
  set missing {}
  foreach {side band} $bands {
    if {![kept_out $inst $side $band]} {
      lappend missing $side
    }
  }
  check "lane $lane keep-out" {$missing eq {}} \
    [expr {$missing eq {} ? "$keep_out um on every side facing the core" : "open within $keep_out um on the $missing side"}]
}

# Check that no cell lies inside a keep-out
set intruders 0
set margin [expr {round($keep_out * $dbu) - $tolerance}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  dict for {lane macro} $lanes {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin
        && [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
}
check "cells in keep-outs" {$intruders == 0} "$intruders"

# Check signal pin sides, order and layers
set order [north_pin_order]
set misplaced {}
set sides {north 0 south 0 east 0 west 0}
set north_seen 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend misplaced "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    lappend misplaced "$name is off the die edge"
    continue
  }
  dict incr sides $side
  set index [lsearch -exact $order $name]
  if {$index >= 0} {
    set expected [north_pin_x $width $index]
    if {$side ne "north" || $layer ne [north_pin_layer] || abs($x - $expected) > 0.01} {
      lappend misplaced [format "%s on %s %s at x %.3f, expected north %s at %.3f" $name $side $layer $x [north_pin_layer] $expected]
    } else {
      incr north_seen
    }
  } elseif {$side ne "south" || ![regexp {^Metal[1-5]$} $layer]} {
    lappend misplaced "$name on $side $layer"
  }
}
check "pins" {$misplaced eq {} && $north_seen == [llength $order]} \
  "north $north_seen of [llength $order] in order, [dict get $sides south] south, [dict get $sides east] east, [dict get $sides west] west"
foreach line [lrange $misplaced 0 9] {
  puts "        $line"
}

# Check the signal layers
set tech [[ord::get_db] getTech]
set database_layer none
if {[$block getMaxRoutingLayer] > 0} {
  set database_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
}
check "routing layers" {$top_layer eq "Metal5" && $database_layer eq "Metal5"} \
  "settings $top_layer, database $database_layer, specified Metal5"

# Trace a clock pin back to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_repeater [$inst getMaster]]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        return [$inst getName]
      }
    }
    set net $next
  }
  return none
}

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
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$pin eq "SCD" && [is_scan_flop $master]} {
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

# Check that every flip-flop is a scan flip-flop
set plain {}
set scan_total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_total
  } elseif {[is_flop [$inst getMaster]]} {
    lappend plain [$inst getName]
  }
}
check "scan flip-flops" {$plain eq {} && $scan_total > 0} "$scan_total scan, [llength $plain] plain [lrange $plain 0 4]"

# Follow each chain from scan_in to scan_out
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check "chain $chain" 0 "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set domains {}
  set problem ""
  set last ""
  while {$problem eq ""} {
    lassign [lindex $loads 0] kind load
    if {[llength $loads] != 1} {
      set problem "[expr {$last eq {} ? {scan_in} : [$last getName]}] reaches [llength $loads] scan pins"
    } elseif {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]"} {
        set problem "ends on $load"
      }
      break
    } elseif {[dict exists $on_chain [$load getName]]} {
      set problem "meets [$load getName] a second time"
    } else {
      set last $load
      dict set on_chain [$last getName] $chain
      incr length
      dict set domains [clock_source [$last findITerm CLK]] 1
      set loads {}
      foreach output [$last getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  set domains [dict keys $domains]
  if {$problem eq "" && $length == 0} {
    set problem "holds no flip-flop"
  }
  if {$problem eq "" && ([llength $domains] != 1 || [lindex $domains 0] ni {clk cfg_clk})} {
    set problem "clocked from {$domains}"
  }
  if {$problem eq "" && [lsearch -glob [split [$last getName] ./] first_stage*] >= 0} {
    set problem "ends on the synchronizer's first stage [$last getName]"
  }
  if {$problem eq ""} {
    check "chain $chain" 1 "$length flip-flops on $domains, last [$last getName]"
  } else {
    check "chain $chain" 0 $problem
  }
}
set unchained [expr {$scan_total - [dict size $on_chain]}]
check "flip-flops off the chains" {$unchained == 0} "$unchained"

# Report the verdict
if {$failures ne {}} {
  puts "FAIL: [llength $failures] floorplan and scan rules broken: [join $failures {, }]"
  exit 1
}
puts "PASS: floorplan and scan rules hold"

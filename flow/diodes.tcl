# Antenna diodes at the SRAM edges
#
# The SRAMs' abstracts give each pin a gate area and a metal area that are
# far from the layout's. In the GDS, with the gates and wires inside the
# macro, an SRAM input's own Metal2 wire gives its gates a ratio of up to
# 122 against the kit's antenna limit of 200, and a net whose driver is
# joined only from a higher metal can pass the router's check_antennas and
# still break the rule. A gate that an SRAM output drives can meet the same
# fault from the other side, since the SRAM's driver joins the net only at
# the macro pin.
#
# So every SRAM input has a diode beside it, in the rows below the macro's
# halo and under the pin, and so has every gate that an SRAM output drives,
# in its own row. The diode is an sg13g2_antennanp, which joins its net from
# Metal1, so the gate's wire on each higher layer is counted from the diode
# on. A tied SRAM input has its own tie cell instead, put in the same rows:
# the tie cell's output joins its two-pin net from Metal1 with 0.30 um2
# (tielo) or 0.39 um2 (tiehi) of diffusion, above the 0.16 um2 that the
# kit's antenna deck takes for a diode.
#
# protect_macro_pins adds or moves only what is missing, so each stage that
# changes the netlist calls it again before it legalizes: a buffer or delay
# cell put in front of an SRAM pin, or behind an SRAM output, needs a diode
# of its own. Each diode or tie cell is put on a legal site and held FIRM.
# With push set, it may cover movable cells, and the proc legalizes them
# aside itself; without it, only free sites are taken and the caller
# legalizes. The proc returns the nets that gained a diode or whose tie
# cell moved. check_macro_diodes writes each pin's distance to its cell and
# stops the stage if one is out of reach.

# A diode or tie cell serves a pin within this distance, in micrometres,
# from the cell's centre to the pin. An SRAM pin is on the macro's south
# edge, above a 20 um halo (flow/floorplan.tcl), so its cell sits in the
# first seven rows below the halo, the read registers' two among them. The
# wire between them runs on Metal2, the pin's layer, where the diode is
# already joined, so the distance adds no ratio while the route stays
# there.
set macro_diode_reach 45.0
set gate_diode_reach 12.0

proc diode_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $px $py]
}

proc diode_distance {inst iterm} {
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [pin_xy $iterm] px py
  return [expr {hypot($dx - $px, $dy - $py) / [diode_dbu]}]
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# The tie cell of a tied SRAM input, or an empty string
proc pin_tie {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getITerms]] != 2} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[is_tie [$other getInst]]} {
      return [$other getInst]
    }
  }
  return {}
}

# Pins that need a cell beside them: each signal input of a hardened block,
# and each input that a block output drives, other than another block's pin
# or a diode. Each entry is {iterm reach tie}, where tie is the pin's own
# tie cell or empty.
proc macro_diode_pins {} {
  global macro_diode_reach gate_diode_reach
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm $macro_diode_reach [pin_tie $iterm]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [is_diode $load_inst] || [[$load_inst getMaster] isBlock]} {
            continue
          }
          lappend pins [list $load $gate_diode_reach {}]
        }
      }
    }
  }
  return $pins
}

# The cell that serves a pin, its own tie cell or the nearest diode on its
# net, and its distance
proc pin_guard {iterm tie} {
  if {$tie ne {}} {
    if {[$tie getPlacementStatus] eq "NONE"} {
      return [list {} 1e9]
    }
    return [list $tie [diode_distance $tie $iterm]]
  }
  set best {}
  set best_distance 1e9
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set distance [diode_distance $inst $iterm]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Occupied spans of each row, in sites
# A row is keyed by its y and the x of its origin. With push set, only
# FIRM and LOCKED cells and blockages hold a site, since the caller's
# legalization moves the rest; otherwise every placed cell does.
proc row_spans {push} {
  global diode_rows diode_taken
  set block [ord::get_db_block]
  set diode_rows {}
  array unset diode_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend diode_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {$push && $status ni {FIRM LOCKED COVER}} {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Mark a box as taken in each row that it overlaps
proc take_box {lx ly ux uy} {
  global diode_rows diode_taken
  set index 0
  foreach row $diode_rows {
    lassign $row rlx rly rux ruy site
    if {$ly < $ruy && $uy > $rly && $lx < $rux && $ux > $rlx} {
      set first [expr {max(0, ($lx - $rlx) / $site)}]
      set last [expr {min(($rux - $rlx) / $site, ($ux - $rlx + $site - 1) / $site)}]
      for {set s $first} {$s < $last} {incr s} {
        set diode_taken($index,$s) 1
      }
    }
    incr index
  }
}

# The free legal spot for a cell of the master nearest the point, within
# reach micrometres of it, as {x y orient}, or an empty list
proc free_spot {master px py reach} {
  global diode_rows diode_taken
  set dbu [diode_dbu]
  set limit [expr {$reach * $dbu}]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_distance 1e18
  set index -1
  foreach row $diode_rows {
    incr index
    lassign $row rlx rly rux ruy site orient
    set cy [expr {$rly + $height / 2.0}]
    if {abs($cy - $py) > $limit} {
      continue
    }
    set sites [expr {($width + $site - 1) / $site}]
    set count [expr {($rux - $rlx) / $site}]
    set centre [expr {round(($px - $width / 2.0 - $rlx) / double($site))}]
    for {set step 0} {$step <= $limit / $site + $sites} {incr step} {
      foreach s [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        if {$s < 0 || $s + $sites > $count} {
          continue
        }
        set free 1
        for {set k $s} {$k < $s + $sites} {incr k} {
          if {[info exists diode_taken($index,$k)]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set cx [expr {$rlx + $s * $site + $width / 2.0}]
        set distance [expr {hypot($cx - $px, $cy - $py)}]
        if {$distance <= $limit && $distance < $best_distance} {
          set best [list [expr {$rlx + $s * $site}] $rly $orient]
          set best_distance $distance
        }
      }
      if {$best ne {} && $step * $site > $best_distance} {
        break
      }
    }
  }
  return $best
}

# Put a cell on the spot nearest a pin and hold it there
proc place_beside {inst iterm reach} {
  set master [$inst getMaster]
  lassign [pin_xy $iterm] px py
  set owner [$iterm getInst]
  if {[[$owner getMaster] isBlock]} {
    # Aim below the halo, straight under the pin
    set py [expr {[[$owner getBBox] yMin] - round(20.0 * [diode_dbu])}]
  }
  set spot [free_spot $master $px $py $reach]
  if {$spot eq {}} {
    return 0
  }
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  return 1
}

# Guard one class of pins: each pin whose diode or tie cell is out of reach
# gets a new diode, or its tie cell moved, on the nearest site that
# row_spans left free. With hold set, a guard already in reach is held FIRM
# too, so that legalization does not push it out. Returns
# {nets added moved unplaced}.
proc guard_pins {entries hold state} {
  lassign $state nets added moved unplaced
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set missing {}
  foreach entry $entries {
    lassign $entry iterm reach tie
    lassign [pin_guard $iterm $tie] guard distance
    if {$guard eq {} || $distance > $reach} {
      lappend missing $entry
    } elseif {$hold && [$guard getPlacementStatus] eq "PLACED"} {
      $guard setPlacementStatus FIRM
      set box [$guard getBBox]
      take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach entry $missing {
    lassign $entry iterm reach tie
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$tie ne {}} {
      # Move the pin's own tie cell beside it
      if {![place_beside $tie $iterm $reach]} {
        lappend unplaced $pin
        continue
      }
      incr moved
    } else {
      set index 0
      while {[$block findInst macro_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $master macro_diode_$index]
      if {![place_beside $diode $iterm $reach]} {
        odb::dbInst_destroy $diode
        lappend unplaced $pin
        continue
      }
      [$diode findITerm A] connect [$iterm getNet]
      incr added
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return [list $nets $added $moved $unplaced]
}

# Add or move the missing cells and return the nets that changed
# With push set, the proc legalizes itself. The gates behind the SRAM
# outputs, the read registers that the floorplan puts in the first two rows
# below each halo, are held FIRM throughout, so that they keep their places
# under their pins. The SRAM pins' cells go first, into the free sites
# around them, and may cover other movable cells, which detailed_placement
# then moves aside. The gates' diodes follow, beside their gates, and a
# second legalization moves aside what they cover. Without push, every
# cell takes a free site, and the caller legalizes.
proc protect_macro_pins {push} {
  if {[[ord::get_db] findMaster sg13g2_antennanp] eq "NULL"} {
    error "diodes: no sg13g2_antennanp in the libraries"
  }
  set pins [macro_diode_pins]
  set macro_pins [lsearch -all -inline -exact -index 1 $pins $::macro_diode_reach]
  set gate_pins [lsearch -all -inline -exact -index 1 $pins $::gate_diode_reach]
  set state [list {} 0 0 {}]
  row_spans $push
  if {$push} {
    set held {}
    foreach entry $gate_pins {
      set owner [[lindex $entry 0] getInst]
      if {[$owner getPlacementStatus] eq "PLACED"} {
        $owner setPlacementStatus FIRM
        lappend held $owner
        set box [$owner getBBox]
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set state [guard_pins $macro_pins 1 $state]
    detailed_placement
    row_spans 1
    set state [guard_pins $gate_pins 1 $state]
    detailed_placement
    foreach owner $held {
      $owner setPlacementStatus PLACED
    }
  } else {
    set state [guard_pins $macro_pins 0 $state]
    set state [guard_pins $gate_pins 0 $state]
  }
  lassign $state nets added moved unplaced
  puts "diodes: [llength $pins] SRAM pins and gates behind SRAM outputs, $added diodes added, $moved tie cells moved, [llength $unplaced] without a site in reach"
  foreach pin $unplaced {
    puts "diodes: no site in reach of $pin"
  }
  return [dict values $nets]
}

# Report each pin's cell and stop if one is missing or out of reach
proc check_macro_diodes {stage} {
  global report_dir
  set missing 0
  foreach kind {macro tie gate} {
    set worst($kind) 0.0
    set count($kind) 0
  }
  set channel [open $report_dir/${stage}_macro_diodes.txt w]
  puts $channel "# distance in um from each SRAM pin, or gate behind an SRAM output, to the diode or tie cell that serves it"
  foreach entry [macro_diode_pins] {
    lassign $entry iterm reach tie
    set kind [expr {$tie ne {} ? "tie" : ([[[$iterm getInst] getMaster] isBlock] ? "macro" : "gate")}]
    incr count($kind)
    lassign [pin_guard $iterm $tie] guard distance
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$guard eq {} || $distance > $reach} {
      incr missing
      puts $channel [format "MISSING  %-5s %s (nearest %s)" $kind $pin \
        [expr {$guard eq {} ? "none" : [format "%.1f um" $distance]}]]
      continue
    }
    set worst($kind) [expr {max($worst($kind), $distance)}]
    puts $channel [format "%8.2f  %-5s %s  %s" $distance $kind $pin [$guard getName]]
  }
  set summary [format "diodes: %d driven SRAM inputs, farthest diode %.1f um; %d tied SRAM inputs, farthest tie cell %.1f um; %d gates behind SRAM outputs, farthest diode %.1f um; %d out of reach" \
    $count(macro) $worst(macro) $count(tie) $worst(tie) $count(gate) $worst(gate) $missing]
  puts $channel $summary
  close $channel
  puts $summary
  if {$missing > 0} {
    error "diodes: $missing SRAM pins or gates behind SRAM outputs lack a diode in reach ($report_dir/${stage}_macro_diodes.txt)"
  }
}

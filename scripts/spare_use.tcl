# Spare use by connectivity

# A held pin of an unused spare sits on a tie cell of its release 1.4
# polarity: RESET_B on tiehi, every other held pin on tielo. The scan and
# clock pins of the flip-flops and gates are not held, so they are left out.
proc spare_held_pins {name inst} {
  switch -glob $name {
    flop_* {return {D low RESET_B high}}
    gate {return {GATE low}}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName] low
    }
  }
  return $pins
}

proc spare_tie_polarity {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      switch [[[$iterm getInst] getMaster] getName] {
        sg13g2_tielo {return low}
        sg13g2_tiehi {return high}
      }
      return logic
    }
  }
  return none
}

# Collect the loads of a net behind buffers, inverters, delay cells and
# lockup latches, as pin or port names
# Antenna diodes take no signal, so they count as no load.
proc spare_loads {net} {
  set loads {}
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
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
          || [string match sg13g2_dlygate* $master]
          || ($pin eq "D" && [string match sg13g2_dl\[hl\]* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      lappend loads "[$inst getName]/$pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [$bterm getName]
      }
    }
  }
  return $loads
}

# List how a spare is in use, one entry a pin
# The list is empty for a spare in its release 1.4 state. A flip-flop's Q
# counts only for loads off its scan chain, and a gate's GCLK only for loads
# other than its own group's flip-flops.
proc spare_use {inst} {
  if {![regexp {^(spare_g\d\d)_(.+)$} [$inst getName] -> prefix name]} {
    return {}
  }
  if {[string match tie* $name]} {
    return {}
  }
  set uses {}
  if {$name eq "diode"} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      lappend uses "A on [$net getName]"
    }
    return $uses
  }
  foreach {pin polarity} [spare_held_pins $name $inst] {
    set net [[$inst findITerm $pin] getNet]
    set source [spare_tie_polarity $net]
    if {$source ni [list $polarity none]} {
      lappend uses "$pin on [$net getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set loads {}
    foreach load [spare_loads [$iterm getNet]] {
      if {[string match flop_* $name] && ([string match */SCD $load] || [string match scan_out* $load])} {
        continue
      }
      if {$name eq "gate" && $load in [list ${prefix}_flop_0/CLK ${prefix}_flop_1/CLK]} {
        continue
      }
      lappend loads $load
    }
    if {$loads ne {}} {
      lappend uses "$pin drives [llength $loads] loads"
    }
  }
  return $uses
}

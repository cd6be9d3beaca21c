# Register fanout

set limit 24
set database build/djc_top/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Find the reset synchronizer instances in the RTL
set sync_names {}
set rtl_files [glob -nocomplain $rtl_dir/*.sv]
if {$rtl_files eq {}} {
  fail "no RTL in $rtl_dir"
}
foreach path $rtl_files {
  set channel [open $path]
  regsub -all {//[^\n]*} [read $channel] {} text
  close $channel
  foreach {match name} [regexp -all -inline {\mdjc_reset_sync\s+(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*\(} $text] {
    lappend sync_names $name
  }
}
if {$sync_names eq {}} {
  fail "no djc_reset_sync instance in $rtl_dir"
}
set sync_names [lsort -unique $sync_names]
puts "reset synchronizer instances: [join $sync_names {, }]"

# Load the placed database
if {![file readable $database]} {
  fail "cannot read $database"
}
puts "reading $database"
read_db $database
set block [ord::get_db_block]

# Flip-flops, latches and the SRAMs, whose outputs leave their own registers
proc is_register {master} {
  return [expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]]
                || [string match sg13g2_dl\[hl\]* [$master getName]]}]
}

# Hold repair adds delay cells, which are buffers too, so they are followed like one.
proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match sg13g2_dlygate* $name]}]
}

# Count input pins and output ports behind buffers and inverters
# A scan input (SCD) is counted like any other pin, because it loads the net.
proc count_sinks {net} {
  set count 0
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
      if {![is_repeater [$inst getMaster]]} {
        incr count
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
        incr count
      }
    }
  }
  return $count
}

proc is_exempt {name sync_names} {
  foreach part [split $name ./] {
    if {[lsearch -exact $sync_names $part] >= 0} {
      return 1
    }
  }
  return 0
}

# Count every register output
set results {}
set exempt {}
set registers 0
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set sinks [count_sinks [$iterm getNet]]
    if {[is_exempt [$inst getName] $sync_names]} {
      lappend exempt [list $pin $sinks]
    } else {
      lappend results [list $pin $sinks]
    }
  }
}
puts "registers: $registers, outputs counted: [llength $results]"
if {$results eq {}} {
  fail "no register outputs in $database"
}

# List the exempted reset synchronizer registers
if {$exempt eq {}} {
  fail "no register lies in a reset synchronizer instance"
}
puts "exempted reset synchronizer outputs:"
foreach entry [lsort -integer -decreasing -index 1 $exempt] {
  puts [format "  %5d  %s" [lindex $entry 1] [lindex $entry 0]]
}

# Report the worst outputs
set results [lsort -integer -decreasing -index 1 $results]
puts "worst register outputs (sinks, pin):"
foreach entry [lrange $results 0 19] {
  puts [format "  %5d  %s" [lindex $entry 1] [lindex $entry 0]]
}
set over 0
foreach entry $results {
  if {[lindex $entry 1] > $limit} {
    incr over
  }
}
set worst [lindex $results 0 1]
if {$over > 0} {
  fail "$over register outputs drive more than $limit sinks (worst $worst)"
}
puts "PASS: worst register fanout $worst sinks, limit $limit"

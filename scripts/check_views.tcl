# Hand-off view check

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {![info exists ::env(BUILD_DIR)]} {
  puts "check views: FAIL: BUILD_DIR is not set"
  exit 1
}
set build_dir $::env(BUILD_DIR)
set view_dir [setting VIEW_DIR $build_dir/views]
set database [setting DATABASE $build_dir/6_final.odb]
set lef [setting VIEW_LEF $view_dir/djc_top.lef]
set model(slow) [setting VIEW_SLOW_LIB $view_dir/djc_top_slow.lib]
set model(fast) [setting VIEW_FAST_LIB $view_dir/djc_top_fast.lib]
set parts [setting VIEW_CHECKS {lef slow fast}]
set threads [setting THREADS 4]
set ::env(THREADS) $threads
foreach part $parts {
  if {$part ni {lef slow fast}} {
    puts "check views: FAIL: unknown part $part in VIEW_CHECKS, expected lef, slow or fast"
    exit 1
  }
}
if {![llength $parts]} {
  puts "check views: FAIL: VIEW_CHECKS names no part"
  exit 1
}
set work_dir [setting CHECK_DIR $view_dir/check]
set report [setting REPORT $view_dir/check_views.txt]
file mkdir $work_dir

# Slack difference allowed between a model and the flat layout, in ns
set tolerance 0.020

# Port groups of the comparison
set groups {
  "hit inputs" {hit_*}
  "frame outputs" {frame_*}
  "register-port inputs" {cfg_req cfg_we cfg_addr* cfg_wdata*}
  "register-port outputs" {cfg_ack cfg_rdata*}
  "scan in/out" {scan_in* scan_out*}
}

# Run one tool session and show its own progress lines
# A session that fails or runs past half an hour fails the check.
proc run {name log command} {
  global shown
  set shown {}
  puts "check views: $name"
  set status [catch {exec timeout 1800 {*}$command >& $log} message]
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^(lef|flat|model)[ :]|^  (pass|FAIL) |^    } $line]} {
      puts $line
      lappend shown $line
    }
  }
  if {$status} {
    foreach line [lrange $lines end-10 end] {
      if {$line ne "" && $line ni $shown} {
        puts $line
      }
    }
    puts "check views: FAIL: $name failed, see $log"
    return 0
  }
  return 1
}

# Read a session's slacks, one line for each port and check
proc read_slacks {path} {
  if {![file readable $path]} {
    error "no results in $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set slacks {}
  set number 0
  foreach line $lines {
    incr number
    if {$line eq "" || [string match "reference *" $line]} {
      continue
    }
    if {![regexp {^slack (\S+) (max|min) (\S+)$} $line -> port delay value]
        || !($value eq "none" || [string is double -strict $value])} {
      error "unparsed line $number of $path: $line"
    }
    dict set slacks $port $delay $value
  }
  if {![dict size $slacks]} {
    error "no slacks in $path"
  }
  return $slacks
}

# Compare a group's worst slacks and each port's slack
proc compare {corner group patterns delay flat timed} {
  global tolerance
  set ports {}
  foreach port [lsort -unique -dictionary [concat [dict keys $flat] [dict keys $timed]]] {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend ports $port
        break
      }
    }
  }
  set problems {}
  set count 0
  set flat_worst ""
  set model_worst ""
  set port_difference 0.0
  set worst_port -
  foreach port $ports {
    foreach side {flat timed} {
      set slack($side) none
      if {[dict exists [set $side] $port $delay]} {
        set slack($side) [dict get [set $side] $port $delay]
      } else {
        lappend problems "$port missing from the $side results"
      }
    }
    if {$slack(flat) eq "none" && $slack(timed) eq "none"} {
      continue
    }
    if {$slack(flat) eq "none" || $slack(timed) eq "none"} {
      lappend problems "$port timed in one run only (flat $slack(flat), model $slack(timed))"
      continue
    }
    incr count
    if {$flat_worst eq "" || $slack(flat) < $flat_worst} {
      set flat_worst $slack(flat)
    }
    if {$model_worst eq "" || $slack(timed) < $model_worst} {
      set model_worst $slack(timed)
    }
    if {abs($slack(timed) - $slack(flat)) > abs($port_difference)} {
      set port_difference [expr {$slack(timed) - $slack(flat)}]
      set worst_port $port
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {!$count} {
    lappend problems "no timed port"
    set row [format "%-6s %-22s %-6s %5d %9s %9s %8s %8s  %-20s" $corner $group $check 0 - - - - -]
  } else {
    set difference [expr {$model_worst - $flat_worst}]
    if {abs($difference) > $tolerance} {
      lappend problems [format "worst slack off the flat timing by %+.1f ps" [expr {$difference * 1000}]]
    }
    if {abs($port_difference) > $tolerance} {
      lappend problems [format "%s off the flat timing by %+.1f ps" $worst_port [expr {$port_difference * 1000}]]
    }
    set row [format "%-6s %-22s %-6s %5d %9.3f %9.3f %+8.1f %+8.1f  %-20s" $corner $group $check $count \
      $flat_worst $model_worst [expr {$difference * 1000}] [expr {$port_difference * 1000}] $worst_port]
  }
  set result [expr {[llength $problems] ? "FAIL" : "pass"}]
  puts "  $result  $row [join $problems {; }]"
  return [list $result "$row $result"]
}

set failures 0
set lef_lines {}
set rows {}
set openroad [list openroad -no_init -no_splash -exit -threads $threads]

# Compare the abstract with the layout
if {"lef" in $parts} {
  set ::env(DATABASE) $database
  set ::env(VIEW_LEF) $lef
  set passed [run "abstract $lef against $database" $work_dir/lef.log [list {*}$openroad scripts/check_views.lef.tcl]]
  set lef_lines [concat [list "Abstract $lef"] $shown [list ""]]
  if {!$passed} {
    incr failures
  }
}

# Compare each model with the flat layout at its corner
foreach corner {slow fast} {
  if {$corner ni $parts} {
    continue
  }
  set ::env(VIEW_CORNER) $corner
  set ::env(DATABASE) $database
  set ::env(FLAT_SPEF) [setting FLAT_[string toupper $corner]_SPEF $build_dir/6_final_$corner.spef]
  set ::env(RESULTS) $work_dir/flat_$corner.txt
  set ::env(VIEW_LIBERTY) $model($corner)
  set ::env(FLAT_RESULTS) $work_dir/flat_$corner.txt
  file delete $work_dir/flat_$corner.txt $work_dir/model_$corner.txt
  if {![run "flat timing at $corner" $work_dir/flat_$corner.log [list {*}$openroad scripts/check_views.flat.tcl]]} {
    lappend rows "$corner: flat timing FAIL, see $work_dir/flat_$corner.log"
    incr failures
    continue
  }
  set ::env(RESULTS) $work_dir/model_$corner.txt
  if {![run "model $model($corner) in the chip context" $work_dir/model_$corner.log \
          [list sta -no_init -no_splash -exit -threads $threads scripts/check_views.model.tcl]]} {
    lappend rows "$corner: model timing FAIL, see $work_dir/model_$corner.log"
    incr failures
    continue
  }
  if {[catch {
    set flat [read_slacks $work_dir/flat_$corner.txt]
    set timed [read_slacks $work_dir/model_$corner.txt]
  } message]} {
    puts "check views: FAIL: $message"
    lappend rows "$corner: FAIL, $message"
    incr failures
    continue
  }
  puts [format "    %-6s %-22s %-6s %5s %9s %9s %8s %8s  %s" corner group check ports "flat ns" "model ns" "diff ps" "port ps" "worst port"]
  foreach {group patterns} $groups {
    foreach delay {max min} {
      lassign [compare $corner $group $patterns $delay $flat $timed] result row
      lappend rows $row
      if {$result ne "pass"} {
        incr failures
      }
    }
  }
}

# Write the report
set file [open $report w]
puts $file "View check of $database"
puts $file ""
puts $file [join $lef_lines "\n"]
if {[llength $rows]} {
  puts $file [format "Timing models, model minus flat slack, at most %.0f ps for each group's worst and for every port" [expr {$tolerance * 1000}]]
  puts $file [format "%-6s %-22s %-6s %5s %9s %9s %8s %8s  %-20s %s" corner group check ports "flat ns" "model ns" "diff ps" "port ps" "worst port" result]
  puts $file [join $rows "\n"]
  puts $file ""
}
puts $file "Result: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
close $file
puts "check views: wrote $report"

if {$failures} {
  puts "check views: FAIL: $failures checks failed"
  exit 1
}
puts "check views: PASS"

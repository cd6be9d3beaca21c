# Proof model of one scope, or of a scope and its mutant

# Read the arguments: the scope, then options
set scope [lindex $argv 0]
set target {}
set parameters {}
set low {}
set cuts {}
set drives {}
set unreset paired
set gold_folder rtl
foreach {option value} [lrange $argv 1 end] {
  switch -- $option {
    -mutate { set target $value }
    -unreset { set unreset $value }
    -gold { set gold_folder $value }
    -set { lappend parameters -G $value }
    -low { lappend low $value }
    -cut { lappend cuts $value }
    -drive { lappend drives {*}[split $value =] }
    default { error "unknown option $option" }
  }
}
if {$unreset ni {paired free} || $gold_folder ni {rtl gate}} {
  error "-unreset takes paired or free, -gold takes rtl or gate"
}

set sources {
  djc_pkg.sv djc_sync.sv djc_reset_sync.sv djc_clock_gate.sv djc_sram_512x16.sv
  djc_cfg_port.sv djc_jet_count.sv djc_regs.sv djc_crossing.sv djc_lane.sv
  djc_weight.sv djc_cone.sv djc_region.sv djc_rank.sv djc_moment.sv
}

# Elaborate one copy
# The lane macros become ports, so that in a miter both copies read one
# macro and every macro pin is compared.
proc elaborate {name folder} {
  global scope parameters sources
  yosys design -reset
  yosys read_verilog -lib sram_macro.v
  yosys read_verilog sg13g2_slgcp_1.v
  set files {}
  foreach source $sources {
    lappend files $folder/$source
  }
  yosys read_slang --top $scope {*}$parameters {*}$files checks.sv {*}[glob scope_*.sv]
  yosys hierarchy -top $scope
  yosys proc
  yosys flatten
  yosys setattr -unset keep
  yosys expose -evert t:RM_IHPSG13_1P_512x16_c2_bm_bist
  yosys opt_clean
  yosys rename $scope $name
}

if {$target eq {}} {
  # Take the scope alone
  elaborate proof rtl
  set top proof
  set inputs $low
} else {
  # Apply the mutation to a copy
  file mkdir gate
  foreach source $sources {
    file copy -force rtl/$source gate/$source
  }
  exec sed -E -f mutation.sed rtl/$target > gate/$target
  if {[catch {exec cmp -s rtl/$target gate/$target}] == 0} {
    error "mutation.sed leaves $target unchanged"
  }
  catch {exec diff rtl/$target gate/$target} change
  puts "equivalence: mutation of $target\n$change"

  # Build the miter of the two copies
  elaborate gold $gold_folder
  yosys design -stash gold
  elaborate gate gate
  yosys design -stash gate
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  yosys miter -equiv -flatten -make_assert gold gate miter
  set top miter
  set inputs {}
  foreach port $low {
    lappend inputs in_$port
  }
}

# Share what the copies have in common and start them from one state
# With -unreset free, flip-flops that have neither a reset nor an initial
# value stay apart and start free in each copy, so that a register that
# keeps its power-up value gives a difference. keep holds them out of
# opt_merge and is removed again afterwards.
yosys hierarchy -top $top
set unreset_flops [list {t:$dff} {t:$dffe} %u a:init {%ci1:+[Q]} %d]
if {$unreset eq "free"} {
  yosys setattr -set keep 1 {*}$unreset_flops
}
yosys opt_merge -share_all
yosys opt_clean
if {$unreset eq "free"} {
  yosys setattr -unset keep {*}$unreset_flops
}

# Leave cut nets free, which only adds behaviour
foreach net $cuts {
  yosys cutpoint w:$net
}

# Drive nets from a signal of the scope in place of their own logic
yosys cd $top
foreach {net source} $drives {
  yosys connect -set $net $source
}
yosys cd
yosys opt_clean
yosys write_json $top.json
set arguments [list --top $top]
foreach port $inputs {
  lappend arguments --low $port
}
if {$unreset eq "free"} {
  lappend arguments --free-unreset
}
puts [exec python3 pair_state.py $top.json paired.json {*}$arguments]

# Model every clock and latch on the global clock
yosys design -reset
yosys read_json paired.json
yosys hierarchy -top $top
yosys clk2fflogic -nopeepopt
yosys opt_clean
yosys stat

# Flat port timing of the final layout

source flow/setup.tcl
source scripts/check_views.slacks.tcl
set corner $::env(VIEW_CORNER)
set database $::env(DATABASE)
set spef $::env(FLAT_SPEF)
set results $::env(RESULTS)

foreach path [list $database $spef] {
  if {![file readable $path]} {
    puts "flat $corner: FAIL: cannot read $path"
    exit 1
  }
}

# Load this corner alone
set_thread_count $thread_count
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
read_db $database
read_spef $spef

# Read the functional constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file
puts [format "flat %s: setup %.3f ns, hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

set channel [open $results w]

# Record the budgets' reference arrivals
# The SDC counts every budget from the clock pin of the register nearest the
# mean arrival. OpenSTA takes that pin's late arrival for a -max delay and
# its early arrival for a -min delay.
foreach clock {clk cfg_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "flat $corner: FAIL: no reference pin for $clock in '$words'"
    exit 1
  }
  set pin [lindex $words $index+1]
  foreach side {max min} {
    puts $channel [format "reference %s %s %.4f %s" $clock $side \
      [get_property $pin arrival_${side}_rise] [get_full_name $pin]]
  }
}

# Record each port's worst setup and hold slack
write_port_slacks $channel
close $channel
puts "flat $corner: wrote $results"

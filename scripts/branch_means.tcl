# Mean late arrival of each branch of clk, at the slow corner
#
# Lists every branch of clk with its kind, root, register count and mean
# late arrival at the register clock pins, with the roots that
# flow/balance.tcl takes: a spare branch's root is the leaf below its gate,
# and a register branch's root lies below its balance cells. With SPEF set,
# the wires come from that file, as on a routed layout; without it, from the
# placement estimate that the tree stage balances with. It stops when the
# database or the parasitics are missing, or when a branch has no clock
# arrival.
#
#   BUILD_DIR=build/djc_top THREADS=8 DATABASE=build/djc_top/4_1_cts.odb \
#     openroad -no_init -exit scripts/branch_means.tcl
#   BUILD_DIR=build/djc_top THREADS=8 DATABASE=build/djc_top/6_final.odb \
#     SPEF=build/djc_top/6_final_slow.spef openroad -no_init -exit scripts/branch_means.tcl

source flow/setup.tcl
source flow/branches.tcl
suppress_message STA 1521
set database $::env(DATABASE)
if {![file readable $database]} {
  error "branch means: cannot read $database"
}
if {[info exists ::env(SPEF)]} {
  if {![file readable $::env(SPEF)]} {
    error "branch means: cannot read $::env(SPEF)"
  }
  set_thread_count $thread_count
  define_corners slow
  foreach file $liberty(slow) {
    read_liberty -corner slow $file
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_case_analysis 1 [get_pins -quiet spare_g*_gate/GATE]
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set source "parasitics $::env(SPEF)"
} else {
  open_stage $database
  set ::clock_tree_built 1
  remove_gate_lead
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set source "placement estimate"
}
set block [ord::get_db_block]

# Step below the balance cells to a branch's root
proc root_below {net} {
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1} {
      error "branch means: [$net getName] drives [llength $loads] pins, not one root"
    }
    set load [lindex $loads 0]
    if {![regexp {^clk_(balance|routed)_} [[$load getInst] getName]]} {
      return [clock_pin $load]
    }
    set net [[[$load getInst] findITerm X] getNet]
  }
}

set count 0
foreach branch [find_branches [[$block findBTerm clk] getNet]] {
  lassign $branch root pins kind
  if {[llength $pins] == 0} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $root]]
  if {$kind eq "spare"} {
    set root [root_below [[$inst findITerm GCLK] getNet]]
  } elseif {$kind eq "register" && [regexp {^clk_(balance|routed)_} [$inst getName]]} {
    set root [root_below [[$inst findITerm X] getNet]]
  }
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < -1e6 || $arrival > 1e6} {
      error "branch means: no clock arrives at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  puts [format "branch means: %-8s %-60s %5d %.3f" $kind [get_full_name $root] [llength $pins] \
    [expr {$total / [llength $pins]}]]
  incr count
}
if {$count == 0} {
  error "branch means: no branch of clk in $database"
}
puts "branch means: $count branches of clk, $source"

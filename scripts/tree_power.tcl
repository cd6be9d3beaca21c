# Power of the clock tree's cells by kind, from a tree-stage database
#
# A quick comparison of tree-stage attempts before they are routed. It reads
# DATABASE with the flow's libraries and constraints, propagates the clocks,
# estimates wires from placement, or reads SPEF (CORNER in its name stands
# for each corner) on a routed database, and sums each tree cell's power as the timer
# gives it with the flow's default activity (every clock net toggles at its
# clock's rate). Cells behind clock gates are counted at that rate too, so
# only the cells above the gates (latency chains, balance cells, leaves of
# gates and spares) compare with sign-off's figures, and only as a trend.
# It stops when a kind has no cells. The routed balance cells (clk_routed)
# may be absent.
#
#   BUILD_DIR=build/djc_top THREADS=8 DATABASE=build/djc_top/4_1_cts.odb \
#     openroad -no_init -exit scripts/tree_power.tcl

source flow/setup.tcl
# The flow opens the spare gates by case analysis on GATE, which is tied low
suppress_message STA 1521
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  error "tree power: set DATABASE to a tree-stage database"
}
open_stage $::env(DATABASE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
} else {
  estimate_parasitics -placement
}

# Kinds by instance name, first match wins
set kinds {
  delaybuf       {delaybuf_*}
  clk_routed     {clk_routed_*}
  clk_balance    {clk_balance_*}
  gate_leaf      {clkleaf_gate_*}
  spare_leaf     {clkleaf_spare_*}
  direct_leaf    {clkleaf_direct_*}
  tree_buffer    {clkbuf_* clkload*}
  cfg_clk_delay  {cfg_clk_delay_*}
  spare_gate     {spare_g*_gate}
}
set count [dict create]
set power [dict create]
foreach {kind patterns} $kinds {
  dict set count $kind 0
  dict set power $kind 0.0
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  foreach {kind patterns} $kinds {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
      dict incr count $kind
      dict set power $kind [expr {[dict get $power $kind] + $total}]
      break
    }
  }
}
set sum 0.0
foreach {kind patterns} $kinds {
  if {[dict get $count $kind] == 0 && $kind ni {gate_leaf clk_routed}} {
    error "tree power: no cell of kind $kind ($patterns)"
  }
  puts [format "tree power: %-14s %5d cells %7.3f mW" $kind [dict get $count $kind] \
    [expr {[dict get $power $kind] * 1e3}]]
  set sum [expr {$sum + [dict get $power $kind]}]
}
puts [format "tree power: all kinds %.3f mW" [expr {$sum * 1e3}]]

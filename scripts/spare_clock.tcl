# Clock arrival at the spare flip-flops
#
# The spare gates are left out of the tree's balance, because they pass the
# clock only while scan_en is 1. A later change that takes a spare flip-flop
# into use needs its clock arrival against the registers'. This report gives,
# for one corner, the arrival at every spare flip-flop's clock pin, midway
# between the early and the late arrival as scripts/clock_figures.tcl counts
# it, with the spare gates opened by case analysis on GATE as in the flow.
# It stops when the database, its parasitics or the spare flip-flops are
# missing.
#
#   BUILD_DIR=build/djc_top THREADS=8 CLOCK_CORNER=slow \
#     DATABASE=build/djc_top/6_final.odb openroad -no_init -exit scripts/spare_clock.tcl

source flow/setup.tcl
set corner $::env(CLOCK_CORNER)
set database $::env(DATABASE)
set spef [file rootname $database]_$corner.spef
foreach path [list $database $spef] {
  if {![file readable $path]} {
    error "spare clock $corner: cannot read $path"
  }
}
set_thread_count $thread_count
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
# GATE is tied low, so the timer holds GCLK at 0 unless GATE is opened
suppress_message STA 1521
set_case_analysis 1 [get_pins spare_g*_gate/GATE]
set_propagated_clock [all_clocks]

set pins [get_pins -quiet spare_g*_flop_*/CLK]
if {[llength $pins] == 0} {
  error "spare clock $corner: no spare flip-flop in $database"
}
set rows {}
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late < -1e6 || $early > 1e6} {
    error "spare clock $corner: no clock arrives at [get_full_name $pin]"
  }
  lappend rows [list [get_full_name $pin] [expr {($late + $early) / 2.0}]]
}
set rows [lsort -real -index 1 $rows]
set bins [dict create]
foreach row $rows {
  dict incr bins [format "%.1f" [expr {floor([lindex $row 1] * 10) / 10.0}]]
}
puts [format "spare clock %s: %d spare flip-flops, arrival %.3f to %.3f ns (earliest %s)" \
  $corner [llength $rows] [lindex $rows 0 1] [lindex $rows end 1] [lindex $rows 0 0]]
foreach bin [lsort -real [dict keys $bins]] {
  puts [format "spare clock %s: from %s ns, %3d flip-flops" $corner $bin [dict get $bins $bin]]
}

# Release 1.5: the routed change with its Via1 on release 1.4's Metal1,
# written and timed

source flow/setup.tcl
set start [clock seconds]
set ::clock_tree_built 1
open_stage $build_dir/7_jet_mask_vias.odb report
source flow/backend.tcl

proc fail {message} {
  error "jet_mask final: $message"
}

# Check the moved vias' nets again
# eco/jet_mask_vias.py adds Metal2 jogs and moves Via1 on routed nets, so
# the antenna check and the routed state are taken once more.
set antennas [check_antennas -report_file $report_dir/7_jet_mask_antennas_final.txt]
puts "jet_mask final: $antennas antenna violations"
if {$antennas > 0 || ![design_is_routed]} {
  fail "the change is not clean after its vias were moved"
}

# Write the database, DEF, netlist and constraints
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Time the change on extracted parasitics
extract_corners $build_dir/6_final
write_stage_summary 6_final
puts "jet_mask final: done in [expr {([clock seconds] - $start) / 60}] min"

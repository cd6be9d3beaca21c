# Delayed-jet timing combiner: sign-off configuration

include = ["signoff/djc_top.limits.toml", "signoff/djc_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/djc_top/1_synth.v"
odb = "build/djc_top/6_final.odb"
gds = "build/djc_top/6_final.gds"

# Power and timing goals of release 1.4
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "clock_power_mw"
max = 8.8

[[goal]]
figure = "setup_slack_ns"
min = 0.10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv"]

# Outputs that the cone count makes constant
[[allow]]
what = "constant_output"
names = ["frame_data[3]"]
reason = "the cone id field is 4 bits wide for ids up to 13; with NUM_CONES = 8 the ids run 0 to 7, so its top bit is always 0"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement; scan_en and test_mode are 0 in functional use"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so in shift mode the tester drives both resets straight to the flip-flops and holds them static"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "load"]
reason = "asynchronous resets, each released through djc_reset_sync in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_port.request", "regs.done"]
reason = "register port handshake: the request flag crosses to clk and the done flag back to cfg_clk, each through djc_sync"

[[crossing]]
scheme = "qualified"
from = ["cfg_port.hold_we", "cfg_port.hold_addr", "cfg_port.hold_wdata", "regs.done_rdata"]
reason = "holding registers stay stable while the request or done flag is high; the compute side copies them under the synchronized request and cfg_rdata loads the read data under the synchronized done"

# Views rebuilt by the flow
[[rebuilt]]
committed = "signoff/djc_top.power.toml"
built = "build/djc_top/power_sources.toml"

# Hand-off views committed under views/ (make views-commit)
[[rebuilt]]
committed = "views/djc_top.lef"
built = "build/djc_top/views/djc_top.lef"

[[rebuilt]]
committed = "views/djc_top_slow.lib"
built = "build/djc_top/views/djc_top_slow.lib"

[[rebuilt]]
committed = "views/djc_top_fast.lib"
built = "build/djc_top/views/djc_top_fast.lib"

[[rebuilt]]
committed = "views/djc_top_north_pins.csv"
built = "build/djc_top/views/djc_top_north_pins.csv"

[[rebuilt]]
committed = "views/djc_top_spares.csv"
built = "build/djc_top/views/djc_top_spares.csv"

# The project's own checks, each seen to fail on a damaged database
[[fault]]
name = "merged_replicas"
build = "openroad -exit -no_init tests/faults/merge_replicas.tcl"
command = "openroad -exit -no_init scripts/check_fanout.tcl"
says = "drive more than 24 sinks"
needs = ["build/djc_top/3_place.odb"]

[[fault]]
name = "north_pins_swapped"
build = "openroad -exit -no_init tests/faults/swap_north_pins.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "rules broken: pins"
needs = ["build/djc_top/2_floorplan.odb", "build/djc_top/3_place.odb"]

[[fault]]
name = "macro_turned"
build = "openroad -exit -no_init tests/faults/rotate_macro.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "rules broken: lane 0 macro"
needs = ["build/djc_top/2_floorplan.odb", "build/djc_top/3_place.odb"]

[[fault]]
name = "pin_order_file"
build = "DATABASE=build/djc_top/6_final.odb openroad -exit -no_init tests/faults/swap_north_pins.tcl"
command = "DATABASE=build/djc_top/6_final.odb OUTPUT=build/djc_top/views/djc_top_north_pins.csv openroad -exit -no_init scripts/pin_order_file.tcl"
says = "pins differ from the specified order"
needs = ["build/djc_top/6_final.odb"]

[[fault]]
name = "abstract_obstruction_widened"
build = "tclsh tests/faults/widen_obstruction.tcl"
command = "ABSTRACT_LEF=build/djc_top/views/djc_top.lef tclsh flow/abstract.tcl"
says = "outside the reserved area"
needs = ["build/djc_top/views/djc_top.lef"]

[[fault]]
name = "spare_group_removed"
build = "openroad -exit -no_init tests/faults/remove_spare_group.tcl"
command = "openroad -exit -no_init scripts/check_spares.tcl"
says = "spare rules broken: group count"
needs = ["build/djc_top/3_place.odb"]

# A spare gate left on a register leaf of clk
[[fault]]
name = "gate_on_register_leaf"
build = "openroad -exit -no_init tests/faults/gate_on_leaf.tcl"
command = "openroad -exit -no_init scripts/branch_census.tcl"
says = "register clock pins of clk are in no branch"
needs = ["build/djc_top/4_1_cts.odb"]

# A cone's gated pair that keeps its power-up value
[[fault]]
name = "xb_hit_unreset"
patch = "tests/faults/xb_hit_unreset.patch"
build = "make synth"
fails = "gatesim"

# The mask left out of the frame word, and kept through rst_n
[[fault]]
name = "jet_mask_not_applied"
patch = "tests/faults/jet_mask_not_applied.patch"
fails = "bench"

[[fault]]
name = "jet_mask_not_reset"
patch = "tests/faults/jet_mask_not_reset.patch"
fails = "bench"

# Clock figures, seen to fail on a late leaf and on an early spare branch
[[fault]]
name = "clock_leaf_delayed"
build = "openroad -exit -no_init tests/faults/delay_clock_leaf.tcl"
command = "BUILD_DIR=build/djc_top THREADS=4 CLOCK_CORNER=slow DATABASE=build/djc_top/6_final.odb OUTPUT=build/djc_top/reports/clock_figures_fault.txt openroad -exit -no_init scripts/clock_figures.tcl"
says = "over the limit of 0.25 ns"
needs = ["build/djc_top/6_final.odb", "build/djc_top/6_final_slow.spef"]

[[fault]]
name = "spare_branch_early"
build = "openroad -exit -no_init tests/faults/bypass_spare_leaf.tcl"
command = "BUILD_DIR=build/djc_top THREADS=4 CLOCK_CORNER=slow DATABASE=build/djc_top/6_final.odb OUTPUT=build/djc_top/reports/clock_figures_fault.txt openroad -exit -no_init scripts/clock_figures.tcl"
says = "spare flip-flops of clk outside"
needs = ["build/djc_top/6_final.odb", "build/djc_top/6_final_slow.spef"]

# View check, each seen to fail on a damaged view
[[fault]]
name = "abstract_pin_moved"
build = "tclsh tests/faults/move_lef_pin.tcl"
command = "BUILD_DIR=build/djc_top VIEW_CHECKS=lef tclsh scripts/check_views.tcl"
says = "pins differ in layer, side or place"
needs = ["build/djc_top/6_final.odb", "build/djc_top/views/djc_top.lef"]

[[fault]]
name = "model_arc_shifted"
build = "tclsh tests/faults/shift_liberty_arc.tcl"
command = "BUILD_DIR=build/djc_top VIEW_CHECKS=slow tclsh scripts/check_views.tcl"
says = "frame_valid off the flat timing"
needs = ["build/djc_top/6_final.odb", "build/djc_top/6_final_slow.spef", "build/djc_top/views/djc_top_slow.lib"]

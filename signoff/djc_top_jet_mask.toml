# Delayed-jet timing combiner, release 1.5: sign-off configuration of the
# delayed-jet mask, a metal-only change on release 1.4's layout

include = ["signoff/djc_top.limits.toml", "signoff/djc_top.power.toml"]
design = "build/djc_top_jet_mask/src/design.json"
patience = 4

[files]
synth = "build/djc_top_jet_mask/1_synth.v"
odb = "build/djc_top_jet_mask/6_final.odb"
gds = "build/djc_top_jet_mask/6_final.gds"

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

# The change adds, removes and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets routed again
# The change moves pins on 28 nets: 8 new nets from spare outputs, 11
# existing nets that gain or lose a pin (the mask register's output, its
# data, reset and write-term inputs, and the two register inputs it now
# reaches through a multiplexer) and 9 tie nets that lose the used inputs.
# The router may also move up to two neighbours of each while it clears
# spacing, so at most 28 x 3 = 84 nets are routed again.
[[goal]]
figure = "nets_rerouted"
max = 84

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
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement; the mask register is a spare flip-flop that stays on its chain; scan_en and test_mode are 0 in functional use"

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

# What the change keeps of release 1.4
# Metal1 and everything below it are the base layers. The nets below are
# the ones whose Via1 on a cell's Metal1 pin the change adds or removes.
[frozen]
start = "build/djc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1"]
except = [
  "moment.frame_word_masked[39]",
  "net9490",
  "regs.jet_mask_busy_we_n",
  "regs.jet_mask_idle",
  "regs.jet_mask_idle_select_n",
  "regs.jet_mask_read_select",
  "regs.jet_mask_read_select_n",
  "regs.jet_mask_write",
  "regs.read_word_masked[1]",
  "regs.return_data",
  "spare_g06_lo_2",
  "spare_g36_flop_0_Q",
  "spare_g36_hi",
  "spare_g52_lo_2",
]
reason = "each of these nets lands a new Via1 on a spare cell's Metal1 pin, or leaves one that it no longer needs, and sign-off counts a via as a shape on each of its layers; each new via's Metal1 enclosure lies inside its pin or exactly on the enclosure of the release 1.4 via that it replaces (eco/jet_mask_vias.py), so the Metal1 mask is unchanged, which the project's Metal1 check shows on the GDS"

# Views rebuilt by the flow
[[rebuilt]]
committed = "signoff/djc_top.power.toml"
built = "build/djc_top/power_sources.toml"

# The abstract stays release 1.4's
[[rebuilt]]
committed = "views/djc_top.lef"
built = "build/djc_top_jet_mask/views/djc_top.lef"

# Hand-off views of release 1.5 (make eco-views-commit)
[[rebuilt]]
committed = "views/release_1.5/djc_top_slow.lib"
built = "build/djc_top_jet_mask/views/djc_top_slow.lib"

[[rebuilt]]
committed = "views/release_1.5/djc_top_fast.lib"
built = "build/djc_top_jet_mask/views/djc_top_fast.lib"

[[rebuilt]]
committed = "views/release_1.5/djc_top_north_pins.csv"
built = "build/djc_top_jet_mask/views/djc_top_north_pins.csv"

[[rebuilt]]
committed = "views/release_1.5/djc_top_spares.csv"
built = "build/djc_top_jet_mask/views/djc_top_spares.csv"

# The change's own faults, planted in the patched copy of the RTL
[[fault]]
name = "jet_mask_not_applied"
build = "patch -p1 -s -d build/djc_top_jet_mask/src < tests/faults/jet_mask_not_applied.patch"
fails = "bench"

[[fault]]
name = "jet_mask_not_reset"
build = "patch -p1 -s -d build/djc_top_jet_mask/src < tests/faults/jet_mask_not_reset.patch"
fails = "bench"

# The project's own checks of the change, each seen to fail on a damaged layout
[[fault]]
name = "used_spare_unlisted"
build = "tclsh tests/faults/blank_spare_function.tcl"
command = "SPARE_MAP=build/djc_top_jet_mask/views/djc_top_spares.csv DATABASE=build/djc_top_jet_mask/6_final.odb openroad -exit -no_init scripts/check_spares.tcl"
says = "not listed as used in"
needs = ["build/djc_top_jet_mask/6_final.odb", "build/djc_top_jet_mask/views/djc_top_spares.csv"]

[[fault]]
name = "metal1_shape_added"
build = "python3 tests/faults/add_metal1_shape.py"
command = "REFERENCE_GDS=build/djc_top/6_final.gds GDS=build/djc_top_jet_mask/6_final.gds DATABASE=build/djc_top_jet_mask/6_final.odb CONFIG=signoff/djc_top_jet_mask.toml THREADS=4 python3 scripts/check_metal1.py"
says = "merged Metal1 differs"
needs = ["build/djc_top/6_final.gds", "build/djc_top_jet_mask/6_final.gds", "build/djc_top_jet_mask/6_final.odb"]

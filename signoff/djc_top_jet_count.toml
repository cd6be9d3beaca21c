# Delayed-jet timing combiner, release 1.1: sign-off configuration of the
# delayed-jet counter ECO on release 1.0's layout

include = ["signoff/djc_top.limits.toml", "signoff/djc_top.power.toml"]
design = "build/djc_top_jet_count/src/design.json"
patience = 4

[files]
synth = "build/djc_top_jet_count/1_synth.v"
odb = "build/djc_top_jet_count/6_final.odb"
gds = "build/djc_top_jet_count/6_final.gds"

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
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement, and the ECO stitches its own flip-flops into the same chains; scan_en and test_mode are 0 in functional use"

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

# What the ECO keeps of release 1.0
# Fill cells are taken out for the patch and put back by the final stage;
# the placement check compares logic cells only.
[frozen]
start = "build/djc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["regs.jet_count_unit.*", "jet_count_clock_buffer_*"]
reason = "the clock tree gains the counter's 33 new flip-flops as sinks, and new leaf buffers for them, because every leaf near the counter already drives eight sinks, the kit's fanout limit"

# Size of the patch
# 183 cells are written by the ECO script: 33 flip-flops, 32 load
# multiplexers, 32 sum gates, 40 carry gates, 5 decode gates, 9 buffers
# and 32 AND-OR terms. The clock and reset trees take at most five
# leaf buffers each (33 sinks, eight to a buffer), and repair may add
# buffers and delay cells: 250 in all.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 0

# The patch makes 191 nets and changes the pins of 108 existing ones: the 32
# read-mux outputs, the 32 write-data taps, the decode and control inputs,
# the two frame outputs, seven scan links, and the nets of the clock, reset
# and scan-enable trees that take the new sinks and leaves. The detailed
# router also rerouted 155 neighbouring nets in the first run (e1): 500 in
# all.
[[goal]]
figure = "nets_rerouted"
max = 500

# Views rebuilt by the flow
[[rebuilt]]
committed = "signoff/djc_top.power.toml"
built = "build/djc_top/power_sources.toml"

# Release 1.1's hand-off views (make eco-views-commit). The abstract must be
# release 1.0's, unchanged.
[[rebuilt]]
committed = "views/djc_top.lef"
built = "build/djc_top_jet_count/views/djc_top.lef"

[[rebuilt]]
committed = "views/release_1.1/djc_top.lef"
built = "build/djc_top_jet_count/views/djc_top.lef"

[[rebuilt]]
committed = "views/release_1.1/djc_top_slow.lib"
built = "build/djc_top_jet_count/views/djc_top_slow.lib"

[[rebuilt]]
committed = "views/release_1.1/djc_top_fast.lib"
built = "build/djc_top_jet_count/views/djc_top_fast.lib"

[[rebuilt]]
committed = "views/release_1.1/djc_top_north_pins.csv"
built = "build/djc_top_jet_count/views/djc_top_north_pins.csv"

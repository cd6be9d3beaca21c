# Chip-level context of the timing model

# Clocks at the chip's pins
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
set_propagated_clock [all_clocks]

# Derates
# The model's clock-to-output arcs are nominal and take these like any
# cell's. Its setup and hold arcs already carry the block's own derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# The flat run counts each budget from the clock pin of the register that
# at_mean_arrival picks, with that pin's late arrival for -max and its early
# arrival for -min. The model has no such pin, and its arcs count from its
# clock port, so both arrivals, taken from the flat run at this corner, are
# added to the budgets here. The chip then sees the same data times at the
# block's pins as the flat run does.
proc set_budget {clock direction budget ports} {
  global reference
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$reference($clock,max) + $budget}] $ports
    set_input_delay -clock $clock -min $reference($clock,min) $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $reference($clock,max)}] $ports
    set_output_delay -clock $clock -min [expr {-$reference($clock,min)}] $ports
  }
}

# Hit inputs and frame outputs
set_budget clk input 3.3 [get_ports hit_*]
set_budget clk output 3.7 [get_ports frame_*]

# Register port
set_budget cfg_clk input 12.5 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_budget cfg_clk output 12.5 [get_ports {cfg_ack cfg_rdata*}]

# Scan ports at 20% of their chain's clock period
set_budget clk input [expr {0.2 * 8.316}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_budget clk output [expr {0.2 * 8.316}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_budget cfg_clk input [expr {0.2 * 25.0}] [get_ports {scan_in[7]}]
set_budget cfg_clk output [expr {0.2 * 25.0}] [get_ports {scan_out[7]}]

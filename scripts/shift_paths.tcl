# Shift-mode paths for the run record

source flow/setup.tcl
set corner $::env(CLOCK_CORNER)
set database $::env(DATABASE)
set spef [file rootname $database]_$corner.spef
set output $::env(OUTPUT)
proc fail {message} {
  puts "shift paths: FAIL: $message"
  exit 1
}
if {![info exists liberty($corner)]} {
  fail "no Liberty for a corner named $corner"
}
foreach path [list $database $spef constraints/shift.sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Load this corner alone with the shift constraints
set_thread_count $thread_count
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
puts "shift paths: read $database and $spef"

# Find the worst path of a group
proc worst {label delay args} {
  global rows
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    fail "no $delay path for $label"
  }
  set path [lindex $paths 0]
  set row [format "%-28s %-5s %8.3f  %s -> %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  lappend rows $row
  puts "shift paths: $row"
}

# Report scan_en, the gates' SCE pins, the crossings and the rest
set rows {}
set compute_registers [all_registers -clock clk -clock_pins]
set config_registers [all_registers -clock cfg_clk -clock_pins]
set compute_inputs [all_registers -clock clk -data_pins]
set config_inputs [all_registers -clock cfg_clk -data_pins]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_1" *] -filter "lib_pin_name == SCE"]
set functional_enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_1" {*_gate.gate_cell}] -filter "lib_pin_name == SCE"]
set spare_enables [get_pins spare_g*_gate/SCE]
foreach delay {max min} {
  worst "scan_en to any pin" $delay -from [get_ports scan_en]
  worst "scan_en to gate SCE" $delay -from [get_ports scan_en] -to $gate_enables
  worst "scan_en to spare gate SCE" $delay -from [get_ports scan_en] -to $spare_enables
  worst "scan_en to other gate SCE" $delay -from [get_ports scan_en] -to $functional_enables
  worst "clk to cfg_clk registers" $delay -from $compute_registers -to $config_inputs
  worst "cfg_clk to clk registers" $delay -from $config_registers -to $compute_inputs
  worst "into spare flip-flops" $delay -to [get_pins spare_g*_flop_*/SCD]
  worst "all paths" $delay
}

# Write the table
set file [open $output w]
puts $file "Shift-mode worst paths at the $corner corner (constraints/shift.sdc), slack in ns"
puts $file "Read from $database with $spef."
puts $file ""
puts $file [join $rows "\n"]
close $file
puts "shift paths: wrote $output"

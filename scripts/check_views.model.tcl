# Port timing of a timing model in a chip-level context

source flow/setup.tcl
source scripts/check_views.slacks.tcl
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_LIBERTY)
set flat_results $::env(FLAT_RESULTS)
set results $::env(RESULTS)
set work_dir [file dirname $results]

foreach path [list $model $flat_results] {
  if {![file readable $path]} {
    puts "model $corner: FAIL: cannot read $path"
    exit 1
  }
}

# Read the kit's cells for the driving cell, then the model
foreach file $liberty($corner) {
  read_liberty $file
}
read_liberty $model
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  puts "model $corner: FAIL: found [llength $cells] cells named $design in $model"
  exit 1
}

# Collect the model's signal ports, buses by their bits
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cells] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set top [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
    dict set widths $base $top
    dict set directions $base $direction
  } elseif {![dict exists $widths $name]} {
    dict set widths $name -1
    dict set directions $name $direction
  }
}

# Write the chip-level netlist
# Each of the block's pins is wired to a chip port of the same name, so
# that ports are named alike in the flat and the model timing.
set netlist $work_dir/context_$corner.v
set channel [open $netlist w]
puts $channel "module chip ([join [dict keys $widths] {, }]);"
dict for {name top} $widths {
  set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
  puts $channel "  [dict get $directions $name] $range$name;"
}
set connections {}
foreach name [dict keys $widths] {
  lappend connections ".$name\($name\)"
}
puts $channel "  $design block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design chip

# Read the flat run's reference arrivals
set channel [open $flat_results]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^reference (\S+) (max|min) (\S+) } $line -> clock side time]} {
    set reference($clock,$side) $time
  }
}
close $channel
foreach clock {clk cfg_clk} {
  foreach side {max min} {
    if {![info exists reference($clock,$side)]} {
      puts "model $corner: FAIL: no $side reference arrival of $clock in $flat_results"
      exit 1
    }
  }
}

# Read the context's constraints
source scripts/check_views.sdc
puts [format "model %s: setup %.3f ns, hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Record each port's worst setup and hold slack
set channel [open $results w]
write_port_slacks $channel
close $channel
puts "model $corner: wrote $results"

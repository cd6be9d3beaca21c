# deliberate test bug: one spare gate's flip-flops clocked straight from its
# GCLK, as if the spare branch had no leaf or balance cells below the gate

set database build/djc_top/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

# Find the flip-flops below the first clk spare gate
set gate [$block findInst spare_g00_gate]
if {$gate eq "NULL"} {
  error "no spare_g00_gate in $database"
}
set gated [[$gate findITerm GCLK] getNet]
set flops {}
foreach name {spare_g00_flop_0 spare_g00_flop_1} {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "no $name in $database"
  }
  lappend flops $flop
}

# Move their clock pins onto the gate's output
foreach flop $flops {
  set clock [$flop findITerm CLK]
  if {[$clock getNet] eq $gated} {
    error "[$flop getName] is already clocked from GCLK"
  }
  $clock disconnect
  $clock connect $gated
}
puts "clocked spare_g00_flop_0 and _1 from spare_g00_gate/GCLK"
write_db $database

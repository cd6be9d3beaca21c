# deliberate test bug: a delay cell ahead of one clk leaf buffer, as if the
# branch balance had left that leaf's registers late

set database build/djc_top/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

# Trace a clock net up to its port
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match sg13g2_*lgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Find the leaf buffer of the first clk register by name
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend registers [$inst getName]
  }
}
set register [$block findInst [lindex [lsort $registers] 0]]
set leaf ""
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
  error "no leaf buffer drives [$register getName]"
}

# Put the delay cell on the leaf buffer's input
set input [$leaf findITerm A]
set trunk [$input getNet]
set delayed [odb::dbNet_create $block fault_delayed_leaf]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] fault_leaf_delay]
$delay setLocation {*}[$leaf getLocation]
$delay setPlacementStatus PLACED
$input disconnect
$input connect $delayed
[$delay findITerm A] connect $trunk
[$delay findITerm X] connect $delayed
puts "delayed leaf [$leaf getName] of [$register getName]"
write_db $database

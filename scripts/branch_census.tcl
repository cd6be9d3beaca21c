# Clock branch census

set database build/djc_top/4_1_cts.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![file readable $database]} {
  puts "branch census: FAIL: cannot read $database"
  exit 1
}
read_db $database
source flow/branches.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
puts "branch census: $database"

# Count the branches of clk by kind
set branches [find_branches $clock_net]
set counts [dict create register 0 gate 0 spare 0 macro 0]
set spare_flops 0
foreach branch $branches {
  dict incr counts [lindex $branch 2]
  if {[lindex $branch 2] eq "spare"} {
    incr spare_flops [llength [lindex $branch 1]]
  }
}
puts [format "branch census: clk, %d branches: %d register, %d gate, %d spare with %d flip-flops, %d macro" \
  [llength $branches] [dict get $counts register] [dict get $counts gate] [dict get $counts spare] \
  $spare_flops [dict get $counts macro]]

# Count the register clock pins in a branch and outside every branch
lassign [branch_cover $clock_net $branches] inside outside others
puts [format "branch census: clk, %d register clock pins, %d in a branch, %d outside every branch, %d pins of no known kind" \
  [expr {[llength $inside] + [llength $outside]}] [llength $inside] [llength $outside] [llength $others]]
foreach pin [lrange $outside 0 9] {
  puts "branch census: outside every branch: $pin"
}

# Apply the tree stage's own check
check_branches $clock_net $branches
puts "branch census: PASS"

# North-edge pin order

# List the hit and frame pins from west to east
proc north_pin_order {} {
  set order {}
  foreach lane {0 1} {
    lappend order "hit_valid\[$lane\]"
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend order "hit_data\[[expr {32 * $lane + $bit}]\]"
    }
  }
  lappend order hit_crossing_start frame_valid frame_start
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend order "frame_data\[$bit\]"
  }
  foreach lane {2 3} {
    lappend order "hit_valid\[$lane\]"
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend order "hit_data\[[expr {32 * $lane + $bit}]\]"
    }
  }
  return $order
}

# Centre pin i on x = W/2 + (i - 91) * 4.0 um
proc north_pin_x {die_width index} {
  return [expr {$die_width / 2.0 + ($index - 91) * 4.0}]
}

proc north_pin_layer {} {
  return Metal4
}

# Buffer trees for the patch's clock, reset and scan enable

# Follow buffers up to the net that a tree starts from
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places of a net's loads, and the distance to the nearest of them
proc load_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend places [inst_center [$iterm getInst]]
    }
  }
  return $places
}

proc nearest {place places} {
  set gaps {}
  foreach other $places {
    lappend gaps [distance $place $other]
  }
  return [tcl::mathfunc::min {*}$gaps]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Hang new register pins on the tree that drives a reference net
# A pin joins the nearest net of the tree that ends at the same pin of a
# register, has fewer than eight loads and has a load within reach. The rest get
# new buffers of the leaves' own cell, in groups of at most eight, on the
# nearest net one level up that has a load to spare. The new buffers are
# returned.
proc hang_on_tree {pins reference name reach} {
  global block dbu new_cells
  set root [tree_root $reference]
  set pin_name [[[lindex $pins 0] getMTerm] getName]
  set leaf_master [[net_driver $reference] getMaster]

  # Find the tree's leaves and the nets above them
  set leaves {}
  set parents {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getMaster] ne $leaf_master || [tree_root $net] ne $root} {
      continue
    }
    lappend leaves [list $net [load_places $net]]
    set parent [[$driver findITerm A] getNet]
    if {![dict exists $seen [$parent getName]]} {
      dict set seen [$parent getName] 1
      lappend parents [list $parent [load_places $parent]]
    }
  }
  puts "jet_count: $name tree has [llength $leaves] leaves and [llength $parents] nets above them"

  # Join leaves with loads to spare
  set left {}
  foreach pin $pins {
    set place [inst_center [$pin getInst]]
    set best ""
    set best_distance [expr {$reach * $dbu}]
    foreach leaf $leaves {
      lassign $leaf net at
      set gap [nearest $place $at]
      if {$gap < $best_distance && [net_loads $net] < 8} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      lappend left $pin
    } else {
      $pin connect $best
      puts [format "jet_count: %s joins %s leaf %s, %.1f um away" [[$pin getInst] getName] $name \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }

  # Give the rest new leaves
  set buffers {}
  set left [lsort -command [list compare_x] $left]
  for {set first 0} {$first < [llength $left]} {incr first 8} {
    set group [lrange $left $first [expr {$first + 7}]]
    set xs {}
    set ys {}
    foreach pin $group {
      lassign [inst_center [$pin getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best ""
    set best_distance ""
    foreach parent $parents {
      lassign $parent net at
      set gap [nearest $place $at]
      if {[net_loads $net] < 8 && ($best eq "" || $gap < $best_distance)} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      error "jet_count: no net of the $name tree has a load to spare"
    }
    set index [llength $buffers]
    set leaf [odb::dbNet_create $block jet_count_${name}_leaf_$index]
    $leaf setSigType [$reference getSigType]
    set buffer [odb::dbInst_create $block $leaf_master jet_count_${name}_buffer_$index]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    foreach pin $group {
      $pin connect $leaf
    }
    $buffer setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend buffers $buffer
    puts [format "jet_count: new %s leaf %s for %d pins, on %s %.1f um away" $name [$buffer getName] \
      [llength $group] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  return $buffers
}

proc compare_x {a b} {
  set xa [lindex [inst_center [$a getInst]] 0]
  set xb [lindex [inst_center [$b getInst]] 0]
  return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}

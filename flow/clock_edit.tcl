# Procedures shared by the clock-tree repair (flow/cts_repair.tcl) and the ECO (flow/eco.tcl)

# Find the place just outside a macro beside one of its pins, or the pin itself for a cell, in database units
proc beside_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    set offset [expr {6 * $dbu}]
    set gaps [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
      [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -integer -index 0 $gaps] 1] {
      west {set x [expr {[$macro xMin] - $offset}]}
      east {set x [expr {[$macro xMax] + $offset}]}
      south {set y [expr {[$macro yMin] - $offset}]}
      north {set y [expr {[$macro yMax] + $offset}]}
    }
  }
  return [list $x $y]
}

# Copy a clock driver onto the same input net and move a group of its loads to the copy
# The group is a list of {key iterm} pairs. The copy stands at the mean location of the group's cells, or with place "source" beside the driver, where it adds no wire to the input net.
proc copy_clock_driver {source group inst_name net_name {place group}} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$source getMaster] $inst_name]
  set copy_net [odb::dbNet_create $block $net_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$source findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach item $group {
    set load [lindex $item 1]
    $load disconnect
    $load connect $copy_net
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$place eq "source"} {
    $copy setLocation {*}[$source getLocation]
  } else {
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
  $copy setPlacementStatus PLACED
  return $copy
}

# The axis, 0 for x and 1 for y, along which a set of pins' cells spread the most
proc longer_axis {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
}

# Cut a driver's clock loads at the widest gap along the longer side of their spread
# Returns the gap in database units and the group farther from the driver, as {key iterm} pairs for copy_clock_driver.
proc widest_gap_group {source loads} {
  set axis [longer_axis $loads]
  set sorted [lsort -integer -index 0 [lmap load $loads {list [lindex [[$load getInst] getLocation] $axis] $load}]]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  set source_position [lindex [$source getLocation] $axis]
  set middle [expr {([lindex $low end 0] + [lindex $high 0 0]) / 2}]
  return [list $widest [expr {$source_position >= $middle ? $low : $high}]]
}

# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]

# Two kits alternate like a chessboard
# A pitch of at most 141 um puts every point of the core within 100 um of a cluster's corner point, and within one pitch of each kit.
set kits {
  {inv_1 inv_1 buf_1 nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 mux2_1 xor2_1}
  {inv_1 buf_1 nand3_1 nor3_1 and3_1 or3_1 and4_1 or4_1 xnor2_1 sdfxtp_1}
}
set reach 100.0
set columns [expr {int(ceil([$core dx] / ($reach * sqrt(2.0) * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($reach * sqrt(2.0) * $dbu)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]

# Keep clusters off the macros, their channels and the placement blockages
set keepouts {}
set channel [expr {round(20.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $channel}] \
      [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $channel}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

proc kit_width {kit} {
  set width 0
  foreach type [concat $kit conb_1] {
    incr width [[[ord::get_db] findMaster sky130_fd_sc_hd__$type] getWidth]
  }
  return $width
}

# Place each cluster in one row at its grid point, tie cell first
# Every input is tied to the tie cell's low output and every output stays open. The combinational spares are dont_touch. The flip-flops stay free, because a dont_touch flip-flop stops the tree builder.
set clusters {}
set cluster_boxes {}
set untouchable {}
set tie_nets {}
set counts {}
set spare_area 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set kit [lindex $kits [expr {($column + $row) % 2}]]
    set width [kit_width $kit]
    set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set center_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set x [expr {[$core xMin] + round(($center_x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(($center_y - [$core yMin]) / $row_height) * $row_height}]
    if {[overlaps [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]] $keepouts]} {
      continue
    }
    set prefix [format "spare_c%02d_r%02d" $column $row]
    set x0 $x
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm LO] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend untouchable $tie
    lappend tie_nets $low
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    set index 0
    foreach type $kit {
      set master [$db findMaster sky130_fd_sc_hd__$type]
      set spare [odb::dbInst_create $block $master ${prefix}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $low
        }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      if {![string match sdf* $type]} {
        lappend untouchable $spare
      }
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      dict incr counts $type
      incr index
    }
    lappend clusters [list $center_x $center_y]
    lappend cluster_boxes [list [expr {$x0 - $site_width}] $y [expr {$x + $site_width}] [expr {$y + $row_height}]]
  }
}

# Repeaters on a fine grid over the logic
# A gate with three or four transistors in series at its output drives about 40 um of wire at the slow corner within
# the slew limit, so the clusters above, up to 100 um away, leave such a driver no repeater within its reach (R22's
# revision B). A buf_1 with its own tie cell stands at each point of a chessboard lattice of pitch fine_pitch whose
# diamond of Manhattan radius fine_pitch holds logic, which puts every logic cell within that radius of one.
set fine_pitch 30.0
set fine_step [expr {round($fine_pitch * $dbu)}]
foreach cluster_box $cluster_boxes {
  lappend keepouts $cluster_box
}
set needed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [string match *__conb_* [$master getName]]
      || [llength [lsearch -all -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set u [expr {($x - [$core xMin]) / double($fine_step)}]
  set v [expr {($y - [$core yMin]) / double($fine_step)}]
  set m [expr {int(floor($u))}]
  set n [expr {int(floor($v))}]
  # Of the square's four corners, the two on the lattice lie on one diagonal
  if {($m + $n) % 2 == 0} {
    set corner [expr {($u - $m) + ($v - $n) <= 1.0 ? [list $m $n] : [list [expr {$m + 1}] [expr {$n + 1}]]}]
  } else {
    set corner [expr {($m + 1 - $u) + ($v - $n) <= 1.0 ? [list [expr {$m + 1}] $n] : [list $m [expr {$n + 1}]]}]
  }
  dict incr needed $corner
}
set fine 0
set fine_skipped 0
set fine_uncovered 0
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_1]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set fine_width [expr {[$tie_master getWidth] + [$buffer_master getWidth]}]
foreach corner [lsort -dictionary [dict keys $needed]] {
  lassign $corner m n
  set center_x [expr {[$core xMin] + $m * $fine_step}]
  set center_y [expr {[$core yMin] + $n * $fine_step}]
  set x [expr {[$core xMin] + round(($center_x - $fine_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(($center_y - $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  set box [list $x $y [expr {$x + $fine_width}] [expr {$y + $row_height}]]
  if {$x < [$core xMin] || $y < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]
      || [overlaps $box $keepouts]} {
    incr fine_skipped
    incr fine_uncovered [dict get $needed $corner]
    continue
  }
  set prefix [format "spare_f%03d_%03d" $m $n]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_lo]
  [$tie findITerm LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set spare [odb::dbInst_create $block $buffer_master ${prefix}_0]
  [$spare findITerm A] connect $low
  $spare setLocation [expr {$x + [$tie_master getWidth]}] $y
  $spare setPlacementStatus PLACED
  lappend untouchable $tie $spare
  lappend tie_nets $low
  dict incr counts buf_1
  set spare_area [expr {$spare_area + [$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
  incr fine
}
utl::info FLW 947 [format "Spares: %d repeaters on a %.0f um lattice over the logic; %d lattice points fall in keep-outs, which leaves %d logic cells whose nearest lattice point has no repeater" \
  $fine $fine_pitch $fine_skipped $fine_uncovered]

# Connect supplies before dont_touch, which global_connect skips
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the mix and the reach over the logic
set total 0
dict for {type count} $counts {
  incr total $count
  utl::info FLW 960 [format "Spares: %4d %s" $count $type]
}
set logic_area 0.0
set farthest 0.0
set beyond 0
set measured 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [string match *__conb_* [$master getName]]
      || [llength [lsearch -all -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]] == 0} {
    continue
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach cluster $clusters {
    lassign $cluster cx cy
    set distance [expr {hypot($x - $cx, $y - $cy) / $dbu}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
  }
  if {$nearest > $reach} {
    incr beyond
  }
  incr measured
}
utl::info FLW 961 [format "Spares: %d cells, %d of them on the lattice and the rest in %d clusters on a %.1f by %.1f um grid, %.0f um2 with their tie cells left out, %.2f%% of %.0f um2 of cells" \
  $total $fine [llength $clusters] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $spare_area \
  [expr {100.0 * $spare_area / $logic_area}] $logic_area]
utl::info FLW 962 [format "Spares: %d of %d logic cells lie over %.0f um from a cluster's centre, the farthest %.1f um" \
  $beyond $measured $reach $farthest]

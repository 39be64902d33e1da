# Outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(HMU_UTILIZATION) / 100.0}]
set aspect $::env(HMU_ASPECT)
set site_width 0.46
set row_height 2.72

# Sum instance area of the synthesized netlist, macros included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set instance_area [expr {$cell_area + $macro_area}]

# Solve for a die of the given aspect whose core holds the area at the utilization
# The core sits inside the die by a margin of whole sites and rows.
set margin_x [expr {round($::env(HMU_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(HMU_CORE_MARGIN) / $row_height) * $row_height}]
set core_target [expr {$instance_area / $utilization}]
set a $aspect
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# Keep the outline fixed at RTL freeze where one is given
# Synthesis after the freeze gave 377 um2 more cells, and the derived core grew by a row, which broke the locked die area in R08.
if {[info exists ::env(HMU_DIE_SIZE)]} {
  lassign $::env(HMU_DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin_x}]
  set core_height [expr {$die_height - 2.0 * $margin_y}]
}

# Hand the areas to the flow's floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::info FLW 921 [format "Instance area %.0f um2: standard cells %.0f, macros %.0f." \
  $instance_area $cell_area $macro_area]
utl::info FLW 922 [format "Core %.2f x %.2f um, utilization %.2f%%." \
  $core_width $core_height [expr {100.0 * $instance_area / ($core_width * $core_height)}]]
utl::info FLW 923 [format "Die %.2f x %.2f um, aspect %.4f." \
  $die_width $die_height [expr {$die_width / $die_height}]]

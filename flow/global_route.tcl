# Global routing layers

# Pad tie cells before the repairs legalize
# conb_1 abutting some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve more of met1 and met2 for pin access than the platform's flat 0.2, and less of met3 and met4
# These are set here and not for the placer, which reads them too and then packs the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4


# Move cells off the GCell row along each SRAM's band-facing edge
# Placement repair left buffers of the SRAM data nets in the first rows above the macro, and the met2 there, mostly over the macro, overflowed on their nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strip [expr {7 * $dbu}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set south_macro [expr {[$box yMax] < $middle}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$south_macro && [$cell yMin] >= [$box yMax] && [$cell yMin] < [$box yMax] + $strip} {
      $inst setLocation $x [expr {[$box yMax] + $strip + $dbu}]
      incr moved
    } elseif {!$south_macro && [$cell yMax] <= [$box yMin] && [$cell yMax] > [$box yMin] - $strip} {
      $inst setLocation $x [expr {[$box yMin] - $strip - $dbu - [$cell getDY]}]
      incr moved
    }
  }
}
utl::info FLW 971 "$moved cells moved off the SRAM edges"
detailed_placement

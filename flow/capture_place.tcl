# SRAM read-data capture placement

# Move each SRAM's read-data capture cells beside its data pins after global placement
# R05 and R06 left these cells wherever the placer put them, and the SRAM output nets then ran up to 1 mm and broke the pins' 27.56 fF limit at the slow corner. The first gate on each output goes in the row nearest the pin and its capture flip-flop in the row behind, and legalization spreads them along the edge. Placement regions were not used, because the global placer read them as having no free area and diverged (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap [expr {22 * $dbu}]
set step [expr {8 * $dbu}]

proc is_flip_flop {inst} {
  return [regexp {__s?e?dfx|__s?e?dfr} [[$inst getMaster] getName]]
}

# Collect the capture flip-flops that each SRAM output reaches through at most two gates, and the gates on the way
# Each gate gets a row by its depth from the pin, and the flip-flops the row behind the last gate.
set owner {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set toward [expr {[$box yMax] < $middle ? 1 : -1}]
  set edge [expr {$toward > 0 ? [$box yMax] : [$box yMin]}]
  foreach pin [$macro getITerms] {
    if {![string match dout* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set parent {}
    set depth {}
    set flops {}
    set nets [list [list [$pin getNet] ""]]
    for {set level 0} {$level < 3} {incr level} {
      set next {}
      foreach entry $nets {
        lassign $entry net from
        if {[llength [$net getITerms]] > 9} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set name [$inst getName]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $parent $name]} {
            continue
          }
          if {[is_flip_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend flops $name
              dict set parent $name $from
            }
            continue
          }
          dict set parent $name $from
          dict set depth $name $level
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $name]
            }
          }
        }
      }
      set nets $next
    }
    foreach flop [lsort -unique $flops] {
      dict lappend owner $flop [list [$macro getName] $x [expr {$edge + $toward * ($gap + 3 * $step)}]]
      set gate [dict get $parent $flop]
      while {$gate ne ""} {
        dict lappend owner $gate [list [$macro getName] $x [expr {$edge + $toward * ($gap + [dict get $depth $gate] * $step)}]]
        set gate [dict get $parent $gate]
      }
    }
  }
}

# Move every cell that one SRAM alone reaches, to the place nearest the pin that it is found from
# A cell that two SRAMs reach, such as the register port's read word, stays where the placer put it.
set moved {}
dict for {name places} $owner {
  if {[llength [lsort -unique [lmap place $places {lindex $place 0}]]] != 1} {
    continue
  }
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [lindex $places 0] macro x y
  $inst setLocation $x $y
  dict incr moved $macro
}
if {![dict size $moved]} {
  utl::error FLW 946 "no SRAM read-data capture cells found"
}
dict for {macro count} $moved {
  utl::info FLW 945 "$count capture cells of $macro moved beside its data pins"
}

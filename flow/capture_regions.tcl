# SRAM read-data capture regions

# Keep each SRAM's read-data capture flip-flops in a strip beside its data pins
# R05 and R06 left these flip-flops wherever the placer put them, and the SRAM output nets then ran up to 1 mm and broke the pins' 27.56 fF limit at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap [expr {10 * $dbu}]
set depth [expr {30 * $dbu}]
set reach [expr {20 * $dbu}]

proc is_flip_flop {inst} {
  return [regexp {__s?e?dfx|__s?e?dfr} [[$inst getMaster] getName]]
}

# Find the flip-flops whose D input an SRAM output reaches through at most two gates
proc capture_flops {nets} {
  set flops {}
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {[llength [$net getITerms]] > 9} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_flip_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $flops} {
            lappend flops $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

set owner {}
set strips {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set nets {}
  set xs {}
  foreach iterm [$macro getITerms] {
    if {[string match dout* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  if {![llength $nets]} {
    continue
  }
  set box [$macro getBBox]
  set x_low [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $reach)}]
  set x_high [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $reach)}]
  if {[$box yMax] < $middle} {
    set strip [list $x_low [expr {[$box yMax] + $gap}] $x_high [expr {[$box yMax] + $gap + $depth}]]
  } else {
    set strip [list $x_low [expr {[$box yMin] - $gap - $depth}] $x_high [expr {[$box yMin] - $gap}]]
  }
  dict set strips [$macro getName] $strip
  foreach flop [capture_flops $nets] {
    dict lappend owner [$flop getName] [$macro getName]
  }
}

# Give each flip-flop that one SRAM alone reaches to that SRAM's region
# A flip-flop that two SRAMs reach, such as the register port's read word, stays free.
set members {}
dict for {flop macros} $owner {
  if {[llength [lsort -unique $macros]] == 1} {
    dict lappend members [lindex $macros 0] $flop
  }
}
set index 0
dict for {macro flops} $members {
  set region [odb::dbRegion_create $block capture_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $strips $macro]
  foreach name $flops {
    $region addInst [$block findInst $name]
  }
  lassign [dict get $strips $macro] x0 y0 x1 y1
  utl::info FLW 945 [format "%d capture flip-flops of %s in capture_%d (%.0f-%.0f, %.0f-%.0f um)" \
    [llength $flops] $macro $index [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  incr index
}
if {!$index} {
  utl::error FLW 946 "no SRAM read-data capture flip-flops found"
}

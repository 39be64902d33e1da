# Floorplan and scan targets on the placed design

# Run as: HMU_PLACED_ODB=... HMU_SYNTH_NETLIST=... openroad -exit scripts/check_placed.tcl
set results build/flow/results/sky130hd/haro_hmu/base
if {![info exists ::env(HMU_PLACED_ODB)]} {
  set ::env(HMU_PLACED_ODB) $results/3_place.odb
}
if {![info exists ::env(HMU_SYNTH_NETLIST)]} {
  set ::env(HMU_SYNTH_NETLIST) $results/1_2_yosys.v
}
foreach name {HMU_PLACED_ODB HMU_SYNTH_NETLIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "CHECK PLACED FAIL: $name is not set or names no file"
    exit 1
  }
}
set misses {}
set miss_counts {}

# Print the first ten misses of an item and count the rest
proc miss {item text} {
  global misses miss_counts
  if {$item ni $misses} {
    lappend misses $item
  }
  dict incr miss_counts $item
  if {[dict get $miss_counts $item] <= 10} {
    puts "  MISS $item: $text"
  }
}

proc miss_total {item} {
  global miss_counts
  if {[dict exists $miss_counts $item] && [dict get $miss_counts $item] > 10} {
    puts "  MISS $item: [dict get $miss_counts $item] in all"
  }
}

proc pass {item text} {
  puts "  ok   $item: $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

puts "check_placed: $::env(HMU_PLACED_ODB)"
read_db $::env(HMU_PLACED_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets
set target_utilization 46.0
set utilization_margin 1.0
set target_aspect 1.6
set aspect_margin 0.005
set sram_edge_grid 6.9
set channel 20.0
set north_row {u_mask u_prev_phase u_prev_slope_even u_prev_slope_odd}
set south_row {u_cal_gain u_cal_offset u_prev_height}
set pix_chains 8
set sides {pix_in_ WEST hgt_out_ EAST reg_ SOUTH scan_ SOUTH clk_ SOUTH rst_ SOUTH}

# Starting utilization from the synthesized netlist
puts "check_placed: outline"
set channel_file [open $::env(HMU_SYNTH_NETLIST) r]
set text [read $channel_file]
close $channel_file
regsub -all {\(\*.*?\*\)} $text "" text
set instance_area 0.0
set unknown {}
foreach {-> master} [regexp -all -inline {;\s*(sky130_\w+)\s+\S+\s*\(} ";$text"] {
  set lef_master [$db findMaster $master]
  if {$lef_master eq "NULL"} {
    lappend unknown $master
    continue
  }
  set instance_area [expr {$instance_area + [um [$lef_master getWidth]] * [um [$lef_master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $instance_area / $core_area}]
set line [format "%.2f%% of %.0f um2 core from %.0f um2 of synthesized instances" $utilization $core_area $instance_area]
if {[llength $unknown]} {
  miss utilization "masters of the synthesized netlist missing from the database: [lsort -unique $unknown]"
} elseif {abs($utilization - $target_utilization) > $utilization_margin} {
  miss utilization "$line, target $target_utilization +- $utilization_margin"
} else {
  pass utilization $line
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set line [format "die %.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect / $target_aspect - 1.0) > $aspect_margin} {
  miss outline "$line, target $target_aspect:1"
} else {
  pass outline $line
}

# Macro rows, orientations and channels
puts "check_placed: macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [regsub {\.u_macro$} [$inst getName] ""] $inst
  }
}
foreach {row orient edge} [list $north_row R0 north $south_row MX south] {
  set previous ""
  foreach wrapper $row {
    if {![dict exists $macros $wrapper]} {
      miss macros "$wrapper.u_macro is missing"
      continue
    }
    set inst [dict get $macros $wrapper]
    set box [$inst getBBox]
    set line [format "%s %s at (%.2f, %.2f)" $wrapper [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {[$inst getOrient] ne $orient} {
      miss orientation "$line, the $edge row needs $orient"
    }
    set behind [expr {$edge eq "north" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
    if {$behind < $channel - 0.001} {
      miss channels [format "%s leaves %.2f um to the %s core edge" $wrapper $behind $edge]
    }

    # Hold each macro to its edge, within one step of the SRAM edge grid beyond the channel
    if {$behind > $channel + $sram_edge_grid + 0.001} {
      miss rows [format "%s stands %.2f um from the %s core edge, more than the channel and one SRAM edge grid step" $wrapper $behind $edge]
    }
    if {$previous eq ""} {
      set west [um [expr {[$box xMin] - [$core xMin]}]]
    } else {
      set west [um [expr {[$box xMin] - [$previous xMax]}]]
      set west [expr {$west / 2.0}]
    }
    if {$west < $channel - 0.001} {
      miss channels [format "%s leaves %.2f um on its west side" $wrapper $west]
    }
    if {$edge eq "north" && [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      miss rows "$line is not in the north row"
    }
    if {$edge eq "south" && [$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
      miss rows "$line is not in the south row"
    }
    set previous $box
    puts "  $line"
  }
  set east [um [expr {[$core xMax] - [$previous xMax]}]]
  if {$east < $channel - 0.001} {
    miss channels [format "%s leaves %.2f um on its east side" [lindex $row end] $east]
  }
}
if {[dict size $macros] != [llength $north_row] + [llength $south_row]} {
  miss macros "[dict size $macros] macros in the database"
}
foreach item {macros orientation channels rows} {
  if {$item ni $misses} {
    pass $item "as planned"
  }
}

# Pin sides
puts "check_placed: pins"
set band_gap {}
if {[dict exists $macros u_cal_offset] && [dict exists $macros u_prev_height]} {
  set band_gap [list [[[dict get $macros u_cal_offset] getBBox] xMax] [[[dict get $macros u_prev_height] getBBox] xMin]]
}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {prefix wanted} $sides {
    if {[string match $prefix* $name]} {
      set side $wanted
    }
  }
  if {$side eq ""} {
    miss pins "$name has no side in the plan"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss pins "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edges [format "%d%d%d%d" \
    [expr {[$box xMin] <= [$die xMin]}] [expr {[$box xMax] >= [$die xMax]}] \
    [expr {[$box yMin] <= [$die yMin]}] [expr {[$box yMax] >= [$die yMax]}]]
  set found NONE
  dict for {key edge} {1000 WEST 0100 EAST 0010 SOUTH 0001 NORTH} {
    if {$edges eq $key} {
      set found $edge
    }
  }
  if {$found ne $side} {
    miss pins "$name is on the [string tolower $found] edge, not the [string tolower $side] edge"
  } elseif {$side eq "SOUTH" && [llength $band_gap] && ([$box xMin] < [lindex $band_gap 0] || [$box xMax] > [lindex $band_gap 1])} {
    miss pins "$name is on the south edge but not between the SRAMs"
  }
  dict incr counts $side
}
miss_total pins
if {"pins" ni $misses} {
  pass pins "[dict get $counts WEST] west, [dict get $counts EAST] east, [dict get $counts SOUTH] south, each by prefix"
}

# Routing layers and supply pins
puts "check_placed: layers"
set config_file [open flow/config.mk r]
set config [read $config_file]
close $config_file
if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer] && $top_layer eq "met4"} {
  pass layers "flow/config.mk routes signals up to met4"
} else {
  miss layers "flow/config.mk does not set MAX_ROUTING_LAYER to met4"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "met5"} {
        miss layers "supply pin [$bterm getName] has a shape on $layer"
      }
      if {!$supply && $layer ni {met1 met2 met3 met4}} {
        miss layers "signal pin [$bterm getName] is on $layer"
      }
    }
  }
  if {$supply && ![llength [$bterm getBPins]]} {
    miss layers "supply [$bterm getName] has no pin"
  }
}
if {"layers" ni $misses} {
  pass layers "supply pins on met5 only, signal pins on met1 to met4"
}

# Trace each scan chain from its input through buffers to its output
puts "check_placed: scan"

proc is_flop {inst} {
  return [regexp {__(s|se)?df[a-z]+_[0-9]+$|__edf[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {__s(e)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s|bufbuf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

# Scan data pins and scan outputs reached from a net through buffers only
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_buffer $driver]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A flip-flop whose output reaches only the data pin of one other flip-flop is a shift stage, such as a synchronizer's first
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" && [is_flop [[lindex $loads 0] getInst]]}]
}

set all_flops {}
set plain 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set all_flops $inst 0
    if {![is_scan_flop $inst]} {
      incr plain
    }
  }
}
if {$plain} {
  miss scan "$plain flip-flops are not scan flip-flops"
}
set chains [expr {$pix_chains + 1}]
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  set clock [expr {$index < $pix_chains ? "clk_pix" : "clk_reg"}]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    miss scan "chain $index has no scan_in\[$index\] or scan_out\[$index\]"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      miss scan "chain $index branches or breaks after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      if {$load ne $out_term} {
        miss scan "chain $index ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict get $all_flops $inst]} {
      miss scan "chain $index reaches [$inst getName] a second time"
      break
    }
    dict set all_flops $inst 1
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      miss scan "chain $index on $clock holds [$inst getName] on '$root'"
    }
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$last ne "" && [feeds_one_flop $last]} {
    miss scan "chain $index ends on [$last getName], which feeds only another flip-flop"
  }
  lappend lengths $length
  puts "  chain $index on $clock: $length flip-flops"
}

# Leave out spare flip-flops whose every input is on their cluster's tie net
set missed 0
set spares 0
dict for {inst used} $all_flops {
  if {$used} {
    continue
  }
  set tie_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      lappend tie_nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  set tie_nets [lsort -unique $tie_nets]
  if {[string match spare_* [$inst getName]] && [llength $tie_nets] == 1 && [string match spare_*_lo [lindex $tie_nets 0]]} {
    incr spares
  } else {
    incr missed
  }
}
if {$missed} {
  miss scan "$missed flip-flops are on no chain"
}
miss_total scan
if {"scan" ni $misses} {
  pass scan "$chains chains, one clock each, [tcl::mathop::+ {*}$lengths] flip-flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $spares tied spare flip-flops outside them"
}

if {[llength $misses]} {
  puts "CHECK PLACED FAIL: [join $misses {, }]"
  exit 1
}
puts "CHECK PLACED PASS"

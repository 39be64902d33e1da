# Clock tree finishing and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_clock_buffer {inst} {
  return [regexp {__(clk)?buf_|__clkdlybuf4s} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Split a clock net's loads into buffers and register clock pins
proc clock_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend buffers $inst
    } elseif {![[$inst getMaster] isBlock] && [regexp {__(s?e?df|dfbb|dlx)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}

# Collect the buffers under a clock net that drive registers
# Inverters are not followed, so every buffer found passes the net's own polarity.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst] || [string match clkbuf_sram_* [$inst getName]]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      set drives_sinks 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![is_clock_buffer [$load getInst]]} {
          set drives_sinks 1
        }
      }
      if {$drives_sinks} {
        lappend leaves $inst
      }
      lappend pending $output
    }
  }
  return $leaves
}

# beside_pin, copy_clock_driver and longer_axis
source [file join [file dirname [info script]] clock_edit.tcl]

# Move register clock pins from upper clock nets to the nearest leaf below
# A register there arrives one level early, and its net, which spans the whole branch, broke the clock slew limit in R05.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [clock_loads $net] buffers registers
  if {[llength $buffers] < 2 || ![llength $registers]} {
    continue
  }
  set leaves {}
  foreach buffer $buffers {
    set below [output_net $buffer]
    if {$below ne "NULL" && [llength [lindex [clock_loads $below] 1]] && ![llength [lindex [clock_loads $below] 0]]} {
      lappend leaves $buffer
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [output_net $nearest]
    incr moved
  }
}
utl::info FLW 964 "$moved registers moved from upper clock nets to leaves"

# Hang each SRAM clock pin on a copy of the nearest leaf buffer of its old net
# The copy gives the SRAM the arrival of the registers around it. Where the nearest leaf is over 300 um away, the copy moves one level up beside the leaf's driver and feeds a buffer at the pin, because a long pin net broke the pin's antenna rule and a buffer at the pin alone put the SRAM 0.3 to 0.6 ns late.
set index 0
foreach entry $::hmu_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "$net_name, the clock of $inst_name/$pin_name, is gone after the tree"
  }
  lassign [beside_pin $pin] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 961 "no leaf buffer under $net_name for $inst_name/$pin_name"
  }
  set source $nearest
  set upper [[[$nearest findITerm A] getNet] getFirstOutput]
  set far [expr {$best > 300 * $dbu && $upper ne "NULL" && [is_clock_buffer [$upper getInst]]}]
  if {$far} {
    set source [$upper getInst]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set output [odb::dbNet_create $block "clknet_sram_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$source findITerm A] getNet]
  [$buffer findITerm X] connect $output
  $pin connect $output
  lassign [$source getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$far} {
    set pin_buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_pin_$index"]
    set pin_net [odb::dbNet_create $block "clknet_sram_pin_$index"]
    $pin_net setSigType CLOCK
    $pin disconnect
    [$pin_buffer findITerm A] connect $output
    [$pin_buffer findITerm X] connect $pin_net
    $pin connect $pin_net
    $pin_buffer setLocation $pin_x $pin_y
    $pin_buffer setPlacementStatus PLACED
  }
  utl::info FLW 962 [format "%s/%s on %s beside %s, nearest leaf %.0f um from the pin%s" \
    $inst_name $pin_name [$buffer getName] [$source getName] [expr {$best / double($dbu)}] \
    [expr {$far ? ", with a buffer at the pin" : ""}]]
  incr index
}
global_connect
detailed_placement

# Read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(HMU_SDC_FILE)
estimate_parasitics -placement

# Buffer each clock port at its pin
# The port's driver otherwise pulls 0.9 mm of wire to the root buffer in the middle, with a 1.2 ns slew at the slow corner. The tree builder skips a clock net that already has a buffer, so this comes after the tree.
foreach port {clk_pix clk_reg} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 4.0}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $port] -location [list $x $y] \
    -buffer_name clkbuf_port_$port -net_name ${port}_root
}

# Buffer each coarse clock gate at its output where the gated tree's root lies far away
# The builder puts a gated tree's root buffer at the middle of its registers, so a gate near the clock root drives up to 1 mm of wire. With that load the gate's delay follows the wire estimate: in R11 the calibration gate took 1.02 ns at the tree stage and 0.79 ns routed, which put its tree 0.3 ns ahead of the others and the skew at 0.656 ns. A clkbuf_16 at the gate drives the wire with little change between estimate and extraction.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
  }
  if {$far < 100 * $dbu} {
    continue
  }
  # The buffer takes over the gate's old net, and the gate drives a new one to the buffer, named with a number appended.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name clkbuf_gate_$gate_buffers -net_name clknet_gate_$gate_buffers]]
  [[$buffer findITerm A] getNet] setSigType CLOCK
  [[$buffer findITerm X] getNet] setSigType CLOCK
  utl::info FLW 966 [format "%s buffered at its output, farthest load %.0f um" [$inst getName] [expr {$far / double($dbu)}]]
  incr gate_buffers
}
global_connect
detailed_placement
estimate_parasitics -placement

# Copy the driver of each leaf net whose clock pins are slow, and give the copy the far half of its registers
# Sign-off holds clock pins to 0.15 ns at the typical corner. The slow corner here runs about 1.5 times the typical and routing adds to the estimate, so 0.18 ns is the bound.
# Splitting at the widest gap instead (widest_gap_group, as the ECO does) was tried in R13: each copy, placed at its far group and fed from the leaf's input net, lengthened that upper net by up to 881 um and made every leaf under it late (latest arrival 4.745 ns at the tree stage, against 4.504 in R12), and six delay rounds left 0.375 ns. The copy needs to stand near its source before that rule can serve here.
# Split again in later passes, since a copy can still be slow: in R19 33 leaves stayed over the bound after one pass,
# and the ECO split two of them again after routing, which the router could not finish cleanly.
set copies 0
for {set pass 0} {$pass < 4} {incr pass} {
  set pass_copies $copies
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set source [[$net getFirstOutput] getInst]
    lassign [clock_loads $net] buffers registers
    if {![is_clock_buffer $source] || [llength $buffers] || [llength $registers] < 4} {
      continue
    }
    set slow 0
    foreach iterm $registers {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      if {[string is double -strict $slew] && $slew > 0.18} {
        set slow 1
        break
      }
    }
    if {!$slow} {
      continue
    }
    set axis [longer_axis $registers]
    set source_position [lindex [$source getLocation] $axis]
    set sorted {}
    foreach load $registers {
      lappend sorted [list [expr {abs([lindex [[$load getInst] getLocation] $axis] - $source_position)}] $load]
    }
    set far [lrange [lsort -integer -index 0 $sorted] [expr {[llength $sorted] / 2}] end]
    copy_clock_driver $source $far "clkcopy_$copies" "clknet_copy_$copies"
    incr copies
  }
  utl::info FLW 965 "pass $pass: [expr {$copies - $pass_copies}] leaf nets split for clock slew"
  global_connect
  detailed_placement
  estimate_parasitics -placement
  if {$copies == $pass_copies} {
    break
  }
}

# Size each leaf buffer down to the smallest clock buffer that keeps its clock pins within the same slew bound
# A clkbuf_16 draws about 14 uW of internal power at the workload whatever it drives, and in R18 the 620 leaf buffers,
# all clkbuf_16, drew 8.7 of the Clock group's 24.1 mW while most drove ten registers or fewer. The delay rounds below
# then line up the leaves that a smaller buffer makes later. SRAM clock buffers keep the size of the leaf they copy.
proc leaf_slew {registers} {
  set worst 0.0
  foreach iterm $registers {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set resized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set source [[$net getFirstOutput] getInst]
  if {[[$source getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" || [string match clkbuf_sram_* [$source getName]]} {
    continue
  }
  lassign [clock_loads $net] buffers registers
  if {[llength $buffers] || ![llength $registers]} {
    continue
  }
  set kept sky130_fd_sc_hd__clkbuf_16
  foreach master $leaf_sizes {
    replace_cell [get_cells [$source getName]] $master
    if {[leaf_slew $registers] <= 0.18} {
      set kept $master
      break
    }
  }
  if {$kept eq "sky130_fd_sc_hd__clkbuf_16"} {
    replace_cell [get_cells [$source getName]] $kept
  }
  dict incr resized $kept
}
utl::info FLW 967 "leaf buffers after sizing: [join [lmap {master count} $resized {format "%d %s" $count $master}] ", "]"
global_connect
detailed_placement
estimate_parasitics -placement

# Take the tree builder's delay buffers off the branches that end later than every branch without one
# The builder lines each gated tree up with delay buffers ahead of its gate, and in R22 the skid entries' configuration
# registers, three delay buffers below the trunk, ended 0.33 ns after the latest leaf that has none (4.04 ns routed).
# A delay buffer comes out only where every leaf below it stays no earlier than the earliest leaf of the tree, so the
# spread does not grow; the rounds below then delay the early leaves to the new latest. Timing repair afterwards
# meets the setup of the clock gates' enables, which now see their clock earlier.
proc clock_driver {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# The earliest and latest register clock arrivals of clk_pix under each leaf buffer
proc leaf_span {} {
  set span {}
  foreach pin [all_registers -clock clk_pix -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![string is double -strict $arrival] || $arrival < 0 || ![llength $driver]} {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $span $leaf]} {
      lassign [dict get $span $leaf] early late
      dict set span $leaf [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    } else {
      dict set span $leaf [list $arrival $arrival]
    }
  }
  return $span
}

# The leaf buffers in the tree below a clock buffer
proc leaves_below {inst span} {
  set leaves {}
  set pending [list [output_net $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $span [$load getName]]} {
        lappend leaves [$load getName]
      }
      if {[is_clock_gate $load]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[is_clock_buffer $load]} {
        lappend pending [output_net $load]
      }
    }
  }
  return $leaves
}

set trimmed 0
set block [ord::get_db_block]
for {set round 0} {$round < 12} {incr round} {
  set span [leaf_span]
  set own 0.0
  set earliest 1e9
  set latest 0.0
  set late {}
  dict for {leaf times} $span {
    lassign $times early last
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $last)}]
    set path {}
    set inst [sta::sta_to_db_inst [get_cells $leaf]]
    while {$inst ne "NULL" && [llength $path] < 64} {
      lappend path [$inst getName]
      set inst [clock_driver $inst]
    }
    set buffers [lsearch -all -inline -glob $path delaybuf_*]
    if {![llength $buffers]} {
      set own [expr {max($own, $last)}]
    } else {
      lappend late [list $last $leaf $path [lindex $buffers 0]]
    }
  }
  # A buffer on the path of one taken out this round waits for the next, since its leaves' arrivals have changed
  set blocked {}
  set refused {}
  set count 0
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry last leaf path name
    if {$last <= $own + 0.02} {
      break
    }
    if {[dict exists $refused $name] || [llength [lmap cell $path {expr {[dict exists $blocked $cell] ? $cell : [continue]}}]]} {
      continue
    }
    set buffer [$block findInst $name]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set first 1e9
    foreach cell [leaves_below $buffer $span] {
      set first [expr {min($first, [lindex [dict get $span $cell] 0])}]
    }
    if {$first - $delay < $earliest} {
      dict set refused $name 1
      continue
    }
    foreach cell [lsearch -all -inline -glob $path delaybuf_*] {
      dict set blocked $cell 1
    }
    set input [[$buffer findITerm A] getNet]
    set output [output_net $buffer]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    utl::info FLW 956 [format "%s taken out (%.3f ns) above leaf %s at %.3f ns, earliest leaf below it then %.3f ns" \
      $name $delay $leaf $last [expr {$first - $delay}]]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr trimmed
    incr count
  }
  utl::info FLW 958 [format "Trim round %d: leaves %.3f to %.3f ns, latest without a delay buffer %.3f ns, %d delay buffers taken out" \
    $round $earliest $latest $own $count]
  if {!$count} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 959 "$trimmed delay buffers taken out"

# Delay the leaf buffers whose registers the tree clocks earliest
# The tree builder balances each gated tree's mean arrival, so the earliest leaves run well ahead of the latest. A small buffer ahead of each early leaf, in up to six rounds, brings the spread near 0.3 ns (the gates' output buffers above make the gated trees up to 0.8 ns early, and each round takes some 0.15 ns off), which leaves routing some 0.2 ns before the 0.6 ns target.
proc leaf_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_pix -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $driver]} {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $arrivals $leaf] || $arrival < [dict get $arrivals $leaf]} {
      dict set arrivals $leaf $arrival
    }
    dict set arrivals "" [expr {[dict exists $arrivals ""] ? max([dict get $arrivals ""], $arrival) : $arrival}]
  }
  return $arrivals
}

set skew_target 0.3
set delayed 0
unset_timing_derate
for {set round 0} {$round < 6} {incr round} {
  set arrivals [leaf_arrivals]
  set latest [dict get $arrivals ""]
  dict unset arrivals ""
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set count 0
  dict for {leaf arrival} $arrivals {
    set inst [sta::sta_to_db_inst [get_cells $leaf]]
    if {$arrival >= $latest - $skew_target || ![is_clock_buffer $inst] || [llength [lindex [clock_loads [output_net $inst]] 0]]} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_full_name [get_nets -of_objects [get_pins $leaf/A]]] \
      -load_pins [get_pins $leaf/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkdelay_$delayed -net_name clknet_delay_$delayed
    incr delayed
    incr count
  }
  utl::info FLW 963 [format "Round %d: leaf spread %.3f ns, %d early leaf buffers delayed, latest arrival %.3f ns" \
    $round [expr {$latest - $earliest}] $count $latest]
  if {!$count} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
source $::env(HMU_SDC_FILE)

# Repair setup and hold at both corners, then legalize
# Power recovery (repair_timing -recover_power) is left out: the flow times the merged mode, where the reset ports
# reach the registers through the synchronizers, so it shrank the reset buffers that shift mode times from the port
# (shift-mode slack 6.04 ns down to 0.04 ns at the tree stage, for 0.4 mW).
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

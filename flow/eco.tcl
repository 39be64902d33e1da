# Timing ECO on the routed database

# Run as: HMU_ECO_STEP=check|repair HMU_ECO_IN=6_final.odb HMU_ECO_OUT=DIR HMU_BUILD=... openroad -exit -threads 8 flow/eco.tcl
# Extraction drops the router's patches and leaves wires that detailed_route refuses, so the check extracts in a session of its own and the repair reads its SPEF.
set step $::env(HMU_ECO_STEP)
set platform $::env(HMU_BUILD)/platform
set out $::env(HMU_ECO_OUT)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {
  slow {sky130_fd_sc_hd__ss_100C_1v60 max}
  fast {sky130_fd_sc_hd__ff_n40C_1v95 min}
  typ {sky130_fd_sc_hd__tt_025C_1v80 nom}
}
file mkdir $out

# Read both corners and the routed block
define_corners {*}[dict keys $corners]
dict for {corner setting} $corners {
  read_liberty -corner $corner $platform/lib/[lindex $setting 0].lib
  foreach file [glob $::env(HMU_BUILD)/views/*.lib] {
    read_liberty -corner $corner $file
  }
}
# Start from the routed block, then from the last round's result
set input $out/6_1_fill.odb
if {![file exists $input]} {
  set input $::env(HMU_ECO_IN)
}
read_db $input
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract_corners {} {
  upvar corners corners rules_dir rules_dir out out
  dict for {corner setting} $corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[lindex $setting 1].calibre
    write_spef $out/eco_$corner.spef
  }
}

proc read_corners {} {
  upvar corners corners out out
  dict for {corner setting} $corners {
    read_spef -corner $corner $out/eco_$corner.spef
  }
}

proc read_mode {mode} {
  set ::env(HMU_MODE) $mode
  set ::clock_tree_built 1
  source $::env(HMU_SDC_FILE)
}

# Collect the earliest clk_pix arrival under each driver of register clock pins, and the latest of all under ""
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

# Measure the clk_pix spread at the slow corner without derates, as the project's skew check does
proc clock_skew {} {
  read_mode func
  unset_timing_derate
  set arrivals [leaf_arrivals]
  set latest [dict get $arrivals ""]
  dict unset arrivals ""
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  read_mode func
  return [expr {$latest - $earliest}]
}

# Find a pin from its timing name
# Database names escape the brackets of bus bits in instance names, and the timing reports print them plain.
proc find_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  if {![string match {*\\\[*} $inst_name]} {
    set inst_name [string map {[ \\[ ] \\]} $inst_name]
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Parse report_check_types into a list of {pin kind value limit}
proc limit_violators {corner args} {
  set file [file join $::env(HMU_ECO_OUT) eco_limits_$corner.txt]
  report_check_types {*}$args -violators -corner $corner > $file
  set stream [open $file]
  set kind ""
  set found {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin limit value]} {
      lappend found [list $pin $kind $value $limit]
    }
  }
  close $stream
  return $found
}

# List register clock pins over the clock slew limit at the typical corner
# Sign-off holds clock pins to 0.15 ns at the typical corner only. Pin slews here are the slow corner's, which run about 1.5 times the typical, so 0.21 ns stands for 0.14.
proc clock_slew_violators {} {
  read_mode func
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > 0.21} {
      lappend found [list [get_full_name $pin] slew $slew 0.21]
    }
  }
  return $found
}

# Count what sign-off would fail: setup and electrical limits in func, hold in merged, which holds the shift paths too
proc violations {} {
  read_mode func
  set setup [sta::worst_slack -corner slow -max]
  set electrical [concat [limit_violators slow -max_slew -max_capacitance] [limit_violators typ -max_capacitance]]
  set clock_slews [llength [clock_slew_violators]]
  read_mode merged
  set hold [sta::worst_slack -corner fast -min]
  set antennas [check_antennas -report_file $::env(HMU_ECO_OUT)/eco_antennas.log]
  set named [llength [port_named_cells]]
  set skew [clock_skew]
  puts [format "eco: setup WNS %.3f ns, hold worst %.3f ns, %d slew or capacitance, %d clock slew, %d antenna violations, %d cells named as ports, clk_pix skew %.3f ns" \
    $setup $hold [llength $electrical] $clock_slews $antennas $named $skew]
  foreach entry $electrical {
    puts "eco: over the limit [join $entry { }]"
  }
  return [expr {$setup < 0 || $hold < 0 || [llength $electrical] > 0 || $clock_slews > 0 || $antennas > 0 || $named > 0 || $skew > 0.55}]
}

# Find cells that carry a port's name
# A SPEF node such as hgt_out_quality[2]:10 then reads as a pin of the flip-flop of that name, and the port nets lose their parasitics.
proc port_named_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Check: write the database unchanged, extract both corners and count the violations
if {$step eq "check"} {
  if {$input ne "$out/6_1_fill.odb"} {
    write_db $out/6_1_fill.odb
  }
  read_mode func
  write_sdc -no_timestamp $out/6_1_fill.sdc
  extract_corners
  read_corners
  set needed [violations]
  set flag [open $out/eco_needed.txt w]
  puts $flag $needed
  close $flag
  puts [expr {$needed ? "eco: repair needed" : "eco: nothing to repair, the database stays unchanged"}]
  exit 0
}

# Repair only what the check found
set flag [open $out/eco_needed.txt]
set needed [string trim [read $flag]]
close $flag
if {!$needed} {
  puts "eco: nothing to repair"
  exit 0
}
read_corners
violations

# Record each signal net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}
set before [net_pins]
set before_masters {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Find a place just outside a macro beside one of its pins, or the pin itself for a cell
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
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc is_clock_buffer {inst} {
  return [regexp {__clkbuf_|__clkdlybuf4s|__buf_} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![regexp {dlclkp} $master] && [regexp {__(s?e?df|dfbb|dlx)} $master]}]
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
    } elseif {[is_register $inst]} {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}

# Take a buffer out of a net, moving its loads to its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Take out fill and open an incremental route
# Keep the probe and low-power cells out, as the flow does. The probe buffers' outputs lie on met5, above the routing layers.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

set clock_edits 0

# Take out the delay buffers in front of clock buffers that drive other clock buffers
# The tree step delayed them for a register that sat one level up, and so delayed every leaf below.
foreach inst [$block getInsts] {
  if {![regexp {^(clkdelay|eco_delay)_} [$inst getName]]} {
    continue
  }
  set upper 0
  foreach load [lindex [clock_loads [output_net $inst]] 0] {
    if {[llength [lindex [clock_loads [output_net $load]] 0]] >= 2} {
      set upper 1
    }
  }
  if {$upper} {
    puts "eco: [$inst getName] taken out in front of an upper clock buffer"
    bypass_buffer $inst
    incr clock_edits
  }
}

# Move register clock pins from upper clock nets to the nearest leaf below
# A register there arrives one level early and its long net breaks the clock slew limit.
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
    puts "eco: [[$iterm getInst] getName] moved from [$net getName] to [[output_net $nearest] getName]"
    incr clock_edits
  }
}

# Keep each SRAM clock buffer beside the leaf nearest its SRAM, and drive a long pin net from a second buffer at the pin
# One buffer drove up to 800 um of wire into the SRAM's large clock pin, which broke the pin's antenna rule. Moved to the pin instead, three such buffers loaded their shared upper net with 2 mm of wire and made its leaves the latest of the tree.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_sram_[0-9]+$} [$inst getName]]} {
    continue
  }
  set sram_pin NULL
  foreach iterm [[output_net $inst] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_pin $iterm
    }
  }
  if {$sram_pin eq "NULL"} {
    continue
  }
  lassign [beside_pin $sram_pin] pin_x pin_y
  set nearest ""
  foreach sibling [lindex [clock_loads [[$inst findITerm A] getNet]] 0] {
    if {[string match clkbuf_sram_* [$sibling getName]]} {
      continue
    }
    lassign [$sibling getLocation] x y
    set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $sibling
      set best $distance
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign [$nearest getLocation] x y
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 20 * $dbu} {
    $inst setLocation $x $y
    puts [format "eco: %s moved back beside %s, %.0f um from its pin" [$inst getName] [$nearest getName] $best]
    incr clock_edits
  }
  if {$best <= 300} {
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[output_net $inst] getName]] \
    -load_pins [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]] -location [list $pin_x $pin_y] \
    -buffer_name clkbuf_sram_pin_$pin_buffers -net_name clknet_sram_pin_$pin_buffers
  puts [format "eco: %s/%s driven from a buffer at the pin, %.0f um from %s" \
    [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName] $best [$inst getName]]
  incr pin_buffers
  incr clock_edits

  # Take the SRAM's branch one level up the tree, beside the buffer that drives its leaf
  # The buffer at the pin adds a level, which put the SRAM 0.3 to 0.6 ns after the registers of its leaf.
  set upper [[[$inst findITerm A] getNet] getFirstOutput]
  if {$upper eq "NULL" || ![is_clock_buffer [$upper getInst]]} {
    continue
  }
  set upper_inst [$upper getInst]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [[$upper_inst findITerm A] getNet]
  lassign [$upper_inst getLocation] x y
  $inst setLocation $x $y
  puts "eco: [$inst getName] moved up beside [$upper_inst getName]"
}

# Copy the driver of each clock net over the typical-corner clock slew limit, and give the copy the far half of its registers
# The copy shares the driver's input, so the registers keep their level in the tree.
set copies 0
set split_nets {}
foreach entry [clock_slew_violators] {
  set pin [lindex $entry 0]
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getName] in $split_nets} {
    continue
  }
  set source [$driver getInst]
  lassign [clock_loads $net] buffers registers
  if {![is_clock_buffer $source] || [llength $buffers] || [llength $registers] < 4 || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load $registers {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  lassign [$source getLocation] source_x source_y
  set source_position [expr {$axis ? $source_y : $source_x}]
  set sorted {}
  foreach load $registers {
    set position [lindex [[$load getInst] getLocation] $axis]
    lappend sorted [list [expr {abs($position - $source_position)}] $load]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set copy [odb::dbInst_create $block [$source getMaster] "clkcopy_$copies"]
  set copy_net [odb::dbNet_create $block "clknet_copy_$copies"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$source findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  lappend split_nets [$net getName] [$copy_net getName]
  set sum_x 0
  set sum_y 0
  foreach item $far {
    set load [lindex $item 1]
    $load disconnect
    $load connect $copy_net
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts "eco: [$net getName] split, [llength $far] of [llength $registers] registers on [$copy getName]"
  incr copies
  incr clock_edits
}

# Delay the leaf buffers that the routed tree clocks earliest, in a round that left the tree's structure alone
# Arrivals from the extracted tree are only good for a tree that is unchanged since extraction.
if {!$clock_edits} {
  read_mode func
  unset_timing_derate
  set arrivals [leaf_arrivals]
  set latest [dict get $arrivals ""]
  dict unset arrivals ""
  set delayed 0
  dict for {leaf arrival} $arrivals {
    set inst [sta::sta_to_db_inst [get_cells $leaf]]
    if {$arrival >= $latest - 0.5 || ![regexp {__clkbuf_} [[$inst getMaster] getName]] || [llength [lindex [clock_loads [output_net $inst]] 0]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cell [expr {$arrival < $latest - 0.65 ? "sky130_fd_sc_hd__clkbuf_2" : "sky130_fd_sc_hd__clkbuf_1"}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $leaf/A]] \
      -load_pins [get_pins $leaf/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_delay_$delayed -net_name eco_delay_net_$delayed
    incr delayed
  }
  puts [format "eco: %d early leaf buffers delayed, latest arrival %.3f ns" $delayed $latest]
}

# Rename the flip-flops that carry a port's name
foreach inst [port_named_cells] {
  set name [$inst getName]
  $inst rename "${name}_q"
  puts "eco: $name renamed ${name}_q"
}

# Buffer each signal net over a slew or capacitance limit at its driver
# The extracted parasitics name these nets; the placement estimates that the repair commands use saw none of them.
read_mode func
set over {}
foreach entry [concat [limit_violators slow -max_slew -max_capacitance] [limit_violators typ -max_capacitance]] {
  set iterm [find_iterm [lindex $entry 0]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "CLOCK" && [$net getFirstOutput] ne "NULL" && ![dict exists $over [$net getName]]} {
    dict set over [$net getName] $entry
  }
}
set buffered 0
dict for {net_name entry} $over {
  set driver [[$block findNet $net_name] getFirstOutput]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $net_name] -location [beside_pin $driver] \
    -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
  puts "eco: $net_name buffered at [[$driver getInst] getName]/[[$driver getMTerm] getName] for [lindex $entry 1] [lindex $entry 2] against [lindex $entry 3]"
  incr buffered
}

# Split each signal net that breaks an antenna rule halfway along
# Diodes from the router's repair left these nets over the ratio, since the long segment reaches the gate before any diode.
set split 0
set report [open $out/eco_antennas.log]
set net_name ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {$net_name eq "" || ![regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line -> inst_name pin_name]} {
    continue
  }
  set net [$block findNet $net_name]
  set load [find_iterm $inst_name/$pin_name]
  if {$net eq "NULL" || $load eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL" || [$load getNet] ne $net} {
    set net_name ""
    continue
  }
  lassign [beside_pin [$net getFirstOutput]] driver_x driver_y
  lassign [beside_pin $load] load_x load_y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $net_name] -load_pins [get_pins $inst_name/$pin_name] \
    -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
    -buffer_name eco_antenna_$split -net_name eco_antenna_net_$split
  puts "eco: $net_name split halfway to $inst_name/$pin_name"
  incr split
  set net_name ""
}
close $report

# Repair hold on the extracted parasitics
# Placement estimates found no hold miss where the extracted block missed by 0.03 ns. Nets that this round changed have no parasitics, and they are short.
read_mode merged
repair_timing -hold -hold_margin 0.05

# Legalize only the new, moved and resized cells
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq $master && ![regexp {^(clkbuf_sram_|clkcopy_)} $name]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_connect

# Rip up every net whose pins changed or moved, and route them again
set after [net_pins]
set ripped 0
dict for {name key} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $key} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr ripped
  }
}
puts "eco: $ripped nets to route again"

global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 7 -verbose 1
# Repair only true violations here, since a margin on a routed block adds diodes to some eighty nets that pass and reroutes their neighbours
if {[repair_antennas]} {
  detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 7 -verbose 1
}

# Fill again, check and write
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
density_fill -rules $platform/fill.json
global_connect
check_placement -verbose
check_antennas
write_db $out/6_1_fill.odb
read_mode func
write_sdc -no_timestamp $out/6_1_fill.sdc

# Timing ECO on the routed database

# Run as: HMU_ECO_STEP=extract|check|repair HMU_ECO_IN=6_final.odb HMU_ECO_OUT=DIR HMU_BUILD=... openroad -exit -threads 8 flow/eco.tcl
# Extraction drops the router's patches and leaves wires that detailed_route refuses, so it runs in a session of its own.
# The check and the repair then read its SPEF in sessions of their own, so that both count the same parasitics.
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

# Measure the clk_pix spread at the slow corner without derates, as the project's skew check does
proc clock_skew {} {
  read_mode func
  unset_timing_derate
  set arrivals {}
  foreach pin [all_registers -clock clk_pix -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival >= 0} {
      lappend arrivals $arrival
    }
  }
  read_mode func
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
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

# List SRAM output pins over 95% of their capacitance limit at the slow corner
# report_check_types -violators leaves out these pins, whose limit Liberty gives on the bus, although its worst-pin report shows them over. R06 passed the ECO with an output 3% over its limit for that reason.
proc sram_output_violators {} {
  set limits {}
  foreach file [glob $::env(HMU_BUILD)/views/*.lib] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
    foreach {-> bus limit} [regexp -all -inline {bus\((\w+)\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?max_capacitance\s*:\s*([0-9.]+)} $text] {
      dict set limits $cell $bus $limit
    }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || ![regexp {^(\w+)\[} $pin -> bus] || ![dict exists $limits $master $bus]} {
        continue
      }
      set report [file join $::env(HMU_ECO_OUT) eco_net.txt]
      report_net -corner slow -digits 5 [$net getName] > $report
      set stream [open $report]
      set text [read $stream]
      close $stream
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no capacitance reported for [$net getName]"
      }
      if {$high eq ""} {
        set high $low
      }
      set limit [dict get $limits $master $bus]
      if {$high > 0.95 * $limit} {
        lappend found [list [$inst getName]/$pin capacitance $high [expr {0.95 * $limit}]]
      }
    }
  }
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

# Cells that stand within a tie cell's padding of one site
# The antenna repair after detailed routing places its diodes without the padding that the placement gives conb_1, and
# in R24 a diode stood against a lattice spare's tie cell. The repair lets such cells move, and the placement check
# that follows it holds the padding.
proc padding_breakers {} {
  set block [ord::get_db_block]
  set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
  set rows {}
  set ties {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[string match *__conb_1 [$master getName]]} {
      lappend ties $inst
    }
  }
  set found {}
  foreach tie $ties {
    set box [$tie getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 inst
      if {$inst ne $tie && $x1 > [$box xMin] - $site && $x0 < [$box xMax] + $site} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

# Count what sign-off would fail: setup and electrical limits in func, hold in merged, which holds the shift paths too
# Only hold, electrical, clock slew and antenna misses are repaired here. Setup and skew are reported, since the tree and timing repair before routing own them.
proc violations {} {
  read_mode func
  set setup [sta::worst_slack -corner slow -max]
  set electrical [concat [limit_violators slow -max_slew -max_capacitance] [limit_violators typ -max_capacitance] [sram_output_violators]]
  set clock_slews [llength [clock_slew_violators]]
  read_mode merged
  set hold [sta::worst_slack -corner fast -min]
  set antennas [check_antennas -report_file $::env(HMU_ECO_OUT)/eco_antennas.log]
  set skew [clock_skew]
  set padding [llength [padding_breakers]]
  puts [format "eco: setup WNS %.3f ns, hold worst %.3f ns, %d slew or capacitance, %d clock slew, %d antenna violations, clk_pix skew %.3f ns, %d cells in a tie cell's padding" \
    $setup $hold [llength $electrical] $clock_slews $antennas $skew $padding]
  foreach entry $electrical {
    puts "eco: over the limit [join $entry { }]"
  }
  return [expr {$hold < 0 || [llength $electrical] > 0 || $clock_slews > 0 || $antennas > 0 || $padding > 0}]
}

# Extract: write the database unchanged and extract each corner
if {$step eq "extract"} {
  if {$input ne "$out/6_1_fill.odb"} {
    write_db $out/6_1_fill.odb
  }
  read_mode func
  write_sdc -no_timestamp $out/6_1_fill.sdc
  extract_corners
  exit 0
}

# Check: count the violations on the extracted parasitics
read_corners
if {$step eq "check"} {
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

# beside_pin, copy_clock_driver and widest_gap_group
source [file join [file dirname [info script]] clock_edit.tcl]

# The place beside a pin in microns
proc beside_pin_um {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [beside_pin $iterm] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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

# Split each clock net with a slow clock pin at the widest gap between its registers
# A copy of the driver, on the same input net, takes the group farther from the driver, so both groups keep their level in the tree. In R08 the tree step's split had left one register 560 um from its driver and two more 270 um the other way.
# The copy stands beside the driver and drives the long wire itself. Placed at its far group in R12, it lengthened the input net by 434 um and made every leaf on that net 0.25 ns late (skew 0.782 ns); beside the driver the same split left 0.517 ns on R12's database.
set copies 0
set split_nets {}
foreach entry [clock_slew_violators] {
  set iterm [find_iterm [lindex $entry 0]]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getName] in $split_nets || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [$driver getInst]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getName] eq "CLK"} {
      lappend loads $load
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  lassign [widest_gap_group $source $loads] widest far
  set copy [copy_clock_driver $source $far "eco_clkcopy_$copies" "eco_clknet_copy_$copies" source]
  lappend split_nets [$net getName]
  puts "eco: [$net getName] split at a gap of [expr {$widest / double($dbu)}] um, [llength $far] of [llength $loads] registers on [$copy getName]"
  incr copies
}

# Buffer each signal net over a slew or capacitance limit at its driver
# The extracted parasitics name these nets; the placement estimates that the repair commands use saw none of them.
read_mode func
set over {}
foreach entry [concat [limit_violators slow -max_slew -max_capacitance] [limit_violators typ -max_capacitance] [sram_output_violators]] {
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
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $net_name] -location [beside_pin_um $driver] \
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
  lassign [beside_pin_um [$net getFirstOutput]] driver_x driver_y
  lassign [beside_pin_um $load] load_x load_y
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

# Legalize only the new, moved and resized cells, and those in a tie cell's padding
set breakers [lmap inst [padding_breakers] {$inst getName}]
if {[llength $breakers]} {
  puts "eco: [llength $breakers] cells in a tie cell's padding to move: [join $breakers {, }]"
}
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $breakers} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq $master} {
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
source [file join [file dirname [info script]] route_retry.tcl]
detailed_route_retry $out/eco_route_drc.rpt
# Repair only true violations here, since a margin on a routed block adds diodes to some eighty nets that pass and reroutes their neighbours
if {[repair_antennas]} {
  detailed_route_retry $out/eco_route_drc.rpt
}

# Fill again, check and write
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
density_fill -rules $::env(HMU_BUILD)/fill_block.json
global_connect
check_placement -verbose
check_antennas
write_db $out/6_1_fill.odb
read_mode func
write_sdc -no_timestamp $out/6_1_fill.sdc

# Views against the routed block

# Run as: HMU_VIEW_DIR=... HMU_VIEW_ODB=... HMU_BUILD=... HMU_SDC_FILE=... openroad -exit flow/views_compare.tcl
# The slow model's port arcs are set beside OpenSTA's timing of the same ports on the routed block, and the abstract's pin sides beside the pin list.
set views $::env(HMU_VIEW_DIR)
set platform $::env(HMU_BUILD)/platform
set started [clock seconds]
set report {}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc line {args} {
  global report
  lappend report [join $args ""]
}

# Return the body of the first group that opens with the pattern, from the brace after it to its match
proc group_body {text pattern {from 0}} {
  if {![regexp -indices -start $from $pattern $text match]} {
    return ""
  }
  set start [string first "\{" $text [lindex $match 1]]
  set depth 0
  for {set index $start} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $start $index]
        }
      }
    }
  }
  error "views_compare: a group is not closed"
}

# Return the body of a pin's timing group of one type, or ""
proc timing_group {pin_body type} {
  set from 0
  while {[regexp -indices -start $from {timing\s*\(\s*\)\s*\{} $pin_body match]} {
    set body [group_body $pin_body {timing\s*\(\s*\)\s*\{} $from]
    if {[regexp "timing_type\\s*:\\s*$type\\s*;" $body]} {
      return $body
    }
    set from [expr {[lindex $match 1] + [string length $body]}]
  }
  return ""
}

# Read one value of a table group, interpolated in load where the group has an index
proc table_value {timing_body table load} {
  set body [group_body $timing_body "$table\\s*\\(\[^)\]*\\)"]
  if {$body eq ""} {
    return ""
  }
  regexp {values\s*\(\s*"([^"]*)"} $body -> values
  set values [split [string map {" " ""} $values] ,]
  if {![regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
    return [lindex $values 0]
  }
  set index [split [string map {" " ""} $index] ,]
  set last [expr {[llength $index] - 2}]
  for {set slot 0} {$slot < $last && $load > [lindex $index $slot+1]} {incr slot} {}
  lassign [lrange $index $slot $slot+1] x0 x1
  lassign [lrange $values $slot $slot+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc max_value {args} {
  set found [lsearch -all -inline -not $args ""]
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

# Read the slow corner, the routed block and its extracted parasitics
read_liberty $platform/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach file [glob $::env(HMU_BUILD)/views/*.lib] {
  read_liberty $file
}
read_db $::env(HMU_VIEW_ODB)
read_spef $views/haro_hmu_slow.spef
set ::clock_tree_built 1
set ::env(HMU_MODE) func
set model [read_text $views/haro_hmu_slow.lib]

# Read the port loads of the functional constraints
set loads {}
foreach {-> load port} [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]} \
    [read_text $views/haro_hmu_func.sdc]] {
  dict set loads $port $load
}

# Measure a port's check or clock-to-output on the block, in ns
proc block_arc {kind port} {
  set ns 1e9
  if {$kind eq "output"} {
    set path_end [find_timing_paths -to [get_ports $port] -path_delay max]
    return [expr {[$path_end data_arrival_time] * $ns}]
  }
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set path_end [find_timing_paths -from [get_ports $port] -path_delay $side]
  set port_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
  set data [expr {[$path_end data_arrival_time] * $ns - $port_arrival}]
  set clock [expr {[$path_end target_clk_delay] * $ns}]
  set margin [expr {[$path_end margin] * $ns}]
  return [expr {$kind eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
}

# Measure the clk_pix arrival range at the register clock pins, in ns
proc clock_range {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_pix -clock_pins] {
    foreach property {arrival_min_rise arrival_max_rise} {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Pick the ports, the worst of each interface first
set ::env(HMU_MODE) func
read_sdc $views/work/haro_hmu_slow_model.sdc
unset_timing_derate
set worst_setup [get_full_name [get_property [find_timing_paths -from [get_ports pix_in_*] -path_delay max] startpoint]]
set worst_hold [get_full_name [get_property [find_timing_paths -from [get_ports pix_in_*] -path_delay min] startpoint]]
set worst_output [get_full_name [get_property [find_timing_paths -to [get_ports hgt_out_*] -path_delay max] endpoint]]
set arcs {}
foreach arc [list [list setup $worst_setup] {setup pix_in_valid} {setup pix_in_phase[0]} [list hold $worst_hold] \
    {hold pix_in_valid} [list output $worst_output] {output hgt_out_valid} {setup reg_req} {output reg_ack}] {
  if {$arc ni $arcs} {
    lappend arcs $arc
  }
}

# Time the block as the model was written, without derates
foreach arc $arcs {
  dict set measured $arc modelled [block_arc {*}$arc]
}
dict set measured clock modelled [clock_range]

# Time the block under the functional constraints, with the input drivers and OCV
read_sdc $::env(HMU_SDC_FILE)
foreach arc $arcs {
  dict set measured $arc func [block_arc {*}$arc]
}
dict set measured clock func [clock_range]

# Read the same arcs from the slow model
foreach arc $arcs {
  lassign $arc kind port
  set pin_body [group_body $model "pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\)"]
  if {$pin_body eq ""} {
    error "views_compare: the slow model has no pin $port"
  }
  switch $kind {
    setup {
      set body [timing_group $pin_body setup_rising]
      set value [max_value [table_value $body rise_constraint 0] [table_value $body fall_constraint 0]]
    }
    hold {
      set body [timing_group $pin_body hold_rising]
      set value [max_value [table_value $body rise_constraint 0] [table_value $body fall_constraint 0]]
    }
    output {
      # Add the pin's own capacitance, which the chip counts into the net's load
      set body [timing_group $pin_body rising_edge]
      regexp {capacitance\s*:\s*([0-9.]+)} $pin_body -> own
      set load [expr {[dict get $loads $port] + $own}]
      set value [max_value [table_value $body cell_rise $load] [table_value $body cell_fall $load]]
    }
  }
  dict set measured $arc model $value
}
set clock_body [group_body $model {pin\("clk_pix"\)\s*\{}]
dict set measured clock model [list \
  [table_value [timing_group $clock_body min_clock_tree_path] cell_rise 0] \
  [table_value [timing_group $clock_body max_clock_tree_path] cell_rise 0]]

# Report the arcs
proc cell {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f $value]
}
line "Haro-HMU views against the routed block"
line ""
line "Written by flow/views_compare.tcl from $views at the slow corner (ss_100C_1v60, max extraction)."
line "Model is haro_hmu_slow.lib. As modelled is OpenSTA on the routed block with the same SPEF and the"
line "constraints that the model was written under, which have no input driver, and no derates."
line "Func SDC is OpenSTA with the functional constraints, which add buf_4 input drivers, the clock"
line "ports' included, and 5% OCV. Setup and hold are referred to the clock port, the larger of rise"
line "and fall. Clock-to-output runs from the clock edge at the port to the output with its SDC load,"
line "read from the model at that load plus the pin's own capacitance, as a chip's OpenSTA reads it."
line ""
set format "%-40s %9s %12s %10s %11s"
line [format $format "Arc (ns)" Model "As modelled" "Func SDC" "Model - as"]
foreach arc $arcs {
  lassign $arc kind port
  set clock [expr {[string match reg_* $port] ? "clk_reg" : "clk_pix"}]
  set label [expr {$kind eq "output" ? "$clock to $port" : "$kind $port"}]
  set model_value [dict get $measured $arc model]
  set modelled [dict get $measured $arc modelled]
  set difference [expr {$model_value eq "" ? "" : $model_value - $modelled}]
  line [format $format $label [cell $model_value] [cell $modelled] [cell [dict get $measured $arc func]] [cell $difference]]
}
foreach bound {0 1} name {"clk_pix insertion, earliest" "clk_pix insertion, latest"} {
  set model_value [lindex [dict get $measured clock model] $bound]
  set modelled [lindex [dict get $measured clock modelled] $bound]
  line [format $format $name [cell $model_value] [cell $modelled] \
    [cell [lindex [dict get $measured clock func] $bound]] [cell [expr {$model_value - $modelled}]]]
}
line ""

# Find the side of a rectangle from the edges that it touches
proc side_of {x1 y1 x2 y2 width height} {
  if {$x1 == 0} {
    return west
  } elseif {$x2 == $width} {
    return east
  } elseif {$y1 == 0} {
    return south
  } elseif {$y2 == $height} {
    return north
  }
  return inside
}

# Read the abstract's signal pins
set lef [read_text $views/haro_hmu.lef]
regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> width height
set lef_pins {}
set name ""
foreach text_line [split $lef "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $text_line -> name]} {
    set layer ""
  } elseif {$name ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $text_line]} {
    set name ""
  } elseif {$name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $text_line -> layer]} {
    continue
  } elseif {$name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text_line -> x1 y1 x2 y2]} {
    dict set lef_pins $name [list [side_of $x1 $y1 $x2 $y2 $width $height] $layer \
      [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    set name ""
  }
}

# Read the pin list
set list_pins {}
foreach {-> name direction side layer x y} [regexp -all -inline -line \
    {^(\S+)\s+(input|output|inout)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} [read_text $views/pin_list.rst]] {
  dict set list_pins $name [list $side $layer $x $y]
}

# Compare them pin by pin, and count each interface's sides and layers
set mismatches {}
set groups {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $lef_pins] [dict keys $list_pins]]]] {
  if {![dict exists $lef_pins $name] || ![dict exists $list_pins $name]} {
    lappend mismatches "$name: [expr {[dict exists $lef_pins $name] ? {not in the pin list} : {not in the abstract}}]"
    continue
  }
  lassign [dict get $lef_pins $name] side layer x y
  lassign [dict get $list_pins $name] list_side list_layer list_x list_y
  if {$side ne $list_side || $layer ne $list_layer || abs($x - $list_x) > 0.001 || abs($y - $list_y) > 0.001} {
    lappend mismatches "$name: abstract $side $layer $x $y, pin list $list_side $list_layer $list_x $list_y"
  }
  regexp {^(pix_in|hgt_out|reg|scan|clk|rst)_} $name -> group
  dict lappend groups $group "$side $layer/$list_side $list_layer"
}
line "Abstract against the pin list ([dict size $lef_pins] and [dict size $list_pins] signal pins, outline $width by $height um)"
line ""
set format "%-10s %6s  %s"
line [format $format Interface Pins "Side and layer in the abstract / in the pin list"]
dict for {group entries} $groups {
  set counts {}
  foreach entry $entries {
    dict incr counts $entry
  }
  line [format $format ${group}_* [llength $entries] [join [lmap {entry count} $counts {format "%s (%d)" $entry $count}] ", "]]
}
line ""
line "Pins whose side, layer or centre differ: [llength $mismatches]"
foreach mismatch [lrange $mismatches 0 19] {
  line "  $mismatch"
}

# Write the comparison
set channel [open $views/compare.txt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
puts "views: comparison written to $views/compare.txt in [expr {[clock seconds] - $started}] s"

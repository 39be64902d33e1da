#!/usr/bin/env tclsh
# Hand-off view check

# Run as: tclsh scripts/check_views.tcl NETLIST KIND FILE
# NETLIST is the plain netlist of the views, whose ports every other view must carry.
set kinds {netlist pg_netlist lef liberty spef sdc gds pin_list}
if {$argc != 3 || [lindex $argv 1] ni $kinds} {
  puts stderr "usage: check_views.tcl NETLIST KIND FILE, with KIND one of [join $kinds {, }]"
  exit 2
}
lassign $argv netlist kind file

proc fail {message} {
  global kind file
  puts "VIEW CHECK FAIL: $kind $file: $message"
  exit 1
}

proc read_text {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  if {[file size $path] == 0} {
    fail "$path is empty"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Read the ports of the haro_hmu module in header order, each as {name direction bits}
proc module_ports {text} {
  if {![regexp {(?:^|\n)\s*module\s+haro_hmu\s*\(([^;]*)\)\s*;} $text -> header]} {
    fail "no module haro_hmu"
  }
  set declared {}
  foreach {-> direction range msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;} $text] {
    set bits {}
    if {$range eq ""} {
      lappend bits $name
    } else {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
      }
    }
    dict set declared $name [list $direction $bits]
  }
  set ports {}
  foreach name [split $header ,] {
    set name [string trim $name]
    if {![dict exists $declared $name]} {
      fail "port $name of the module header is not declared"
    }
    lappend ports [list $name {*}[dict get $declared $name]]
  }
  return $ports
}

# Collect the pin and bus groups of a Liberty cell, with their nesting depth
proc liberty_groups {text} {
  set depth 0
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(cell|pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> group name]} {
      lappend groups [list $depth $group $name]
    }
    incr depth [regexp -all "\{" $line]
    incr depth [expr {-[regexp -all "\}" $line]}]
    if {$depth < 0} {
      fail "a closing brace without its group"
    }
  }
  if {$depth != 0} {
    fail "$depth groups are not closed, so the file is cut short"
  }
  return $groups
}

# Read the reference ports
set ports [module_ports [read_text $netlist]]
set bits {}
foreach port $ports {
  lappend bits {*}[lindex $port 2]
}
set text [read_text $file]

switch $kind {
  netlist - pg_netlist {
    set own [module_ports $text]
    if {![regexp {\nendmodule\s*$} $text]} {
      fail "the file does not end with endmodule, so it is cut short"
    }
    set instances [regexp -all -line {^\s*sky130_\S+\s+\S+\s*\(} $text]
    if {!$instances} {
      fail "no instance of a kit cell or SRAM"
    }
    set signal {}
    set supplies {}
    foreach port $own {
      if {[lindex $port 1] eq "inout"} {
        lappend supplies [lindex $port 0]
      } else {
        lappend signal $port
      }
    }
    if {$signal ne $ports} {
      fail "the signal ports differ from those of $netlist"
    }
    if {$kind eq "pg_netlist"} {
      if {[llength $supplies] < 2 || ![regexp {\.VPWR\(} $text]} {
        fail "no supply ports or no cell supply connections"
      }
    } elseif {[llength $supplies]} {
      fail "supply ports [join $supplies {, }] in the plain netlist"
    }
    set detail "[llength $bits] signal bits, [llength $supplies] supplies, $instances instances"
  }
  lef {
    if {![regexp {\nMACRO haro_hmu\n} $text]} {
      fail "no MACRO haro_hmu"
    }
    if {![regexp {\nEND haro_hmu\nEND LIBRARY\s*$} $text]} {
      fail "no END haro_hmu and END LIBRARY at the end, so the file is cut short"
    }
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
      fail "no SIZE"
    }
    # Each routing layer of the block is blocked over the whole outline, so the chip's wires keep out of it
    if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obs]} {
      fail "no OBS"
    }
    set covered {}
    set layer ""
    foreach line [split $obs "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
      }
      if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2] &&
          $x1 <= 0 && $y1 <= 0 && $x2 >= $width && $y2 >= $height} {
        lappend covered $layer
      }
    }
    set short {}
    foreach routing {met1 met2 met3 met4} {
      if {$routing ni $covered} {
        lappend short $routing
      }
    }
    if {[llength $short]} {
      fail "the blockage on [join $short {, }] does not cover the $width by $height um outline"
    }
    set pins {}
    set name ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        dict set pins $name {use SIGNAL shapes 0}
      } elseif {$name eq ""} {
        continue
      } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
        set name ""
      } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        dict set pins $name use $use
      } elseif {[regexp {^\s*RECT\s} $line]} {
        dict set pins $name shapes [expr {[dict get $pins $name shapes] + 1}]
      }
    }
    dict for {name pin} $pins {
      if {![dict get $pin shapes]} {
        fail "pin $name has no shape"
      }
    }
    foreach bit $bits {
      if {![dict exists $pins $bit]} {
        fail "port $bit has no PIN"
      }
    }
    set uses {}
    dict for {name pin} $pins {
      if {[dict get $pin use] in {POWER GROUND}} {
        lappend uses [dict get $pin use]
      }
    }
    if {"POWER" ni $uses || "GROUND" ni $uses} {
      fail "no power or no ground pin"
    }
    set detail "[llength $bits] signal pins and [llength $uses] supply pins"
  }
  liberty {
    if {![regexp {^\s*library\s*\(} $text]} {
      fail "no library group at the start"
    }
    set groups [liberty_groups $text]
    set cells {}
    set top {}
    set names {}
    set power {}
    foreach group $groups {
      lassign $group depth type name
      if {$type eq "cell"} {
        lappend cells $name
      } elseif {$type eq "pg_pin"} {
        lappend power $name
      } elseif {$type in {pin bus}} {
        dict set names $name 1
        if {$depth == 2} {
          lappend top $name
        }
      }
    }
    if {$cells ne "haro_hmu"} {
      fail "cells [join $cells {, }] in place of haro_hmu alone"
    }
    foreach bit $bits {
      if {![dict exists $names $bit]} {
        fail "port $bit has no pin"
      }
    }
    set order [lmap port $ports {lindex $port 0}]
    if {$top ne $order} {
      fail "the pin order differs from the netlist's"
    }
    if {[llength $power] < 2} {
      fail "supplies are not power pins"
    }
    set setups [regexp -all {timing_type\s*:\s*setup_rising} $text]
    set outputs [regexp -all {timing_type\s*:\s*rising_edge} $text]
    if {!$setups || !$outputs} {
      fail "no setup or no clock-to-output arcs"
    }
    set detail "[llength $bits] signal pins in netlist order, [llength $power] power pins, $setups setup and $outputs clock-to-output arcs"
  }
  spef {
    if {![regexp {\*DESIGN\s+"haro_hmu"} $text]} {
      fail "no *DESIGN \"haro_hmu\""
    }
    set nets [regexp -all -line {^\*D_NET\s} $text]
    set ends [regexp -all -line {^\*END\s*$} $text]
    if {!$nets} {
      fail "no *D_NET"
    }
    if {$nets != $ends} {
      fail "$nets *D_NET but $ends *END, so a net is cut short"
    }
    set start [string first "\n*PORTS\n" $text]
    if {$start < 0} {
      fail "no *PORTS section"
    }
    set section [string range $text $start [string first "\n\n" $text $start]]
    set named 0
    foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[IOB]\y} $section] {
      incr named
    }
    if {$named < [llength $bits]} {
      fail "$named ports for [llength $bits] signal bits"
    }
    set detail "$nets nets, $named ports"
  }
  sdc {
    foreach clock {clk_pix clk_reg} {
      if {![regexp "create_clock -name $clock " $text]} {
        fail "no create_clock for $clock"
      }
    }
    if {![regexp {current_design haro_hmu} $text]} {
      fail "no current_design haro_hmu"
    }
    set detail "clk_pix and clk_reg, [regexp -all -line {^set_(input|output)_delay} $text] port delays"
  }
  gds {
    set channel [open $file rb]
    set head [read $channel 4]
    seek $channel -4 end
    set tail [read $channel 4]
    seek $channel 0
    set structure "\x00\x0c\x06\x06haro_hmu"
    set found 0
    set carry ""
    while {!$found && ![eof $channel]} {
      set chunk $carry[read $channel 16777216]
      set found [expr {[string first $structure $chunk] >= 0}]
      set carry [string range $chunk end-15 end]
    }
    close $channel
    if {$head ne "\x00\x06\x00\x02"} {
      fail "no GDSII HEADER record at the start"
    }
    if {$tail ne "\x00\x04\x04\x00"} {
      fail "no ENDLIB record at the end, so the file is cut short"
    }
    if {!$found} {
      fail "no structure haro_hmu"
    }
    set detail "structure haro_hmu, [file size $file] bytes"
  }
  pin_list {
    if {![regexp {^\.\. Generated by } $text]} {
      fail "the first line does not say that the file is generated"
    }
    set rows {}
    foreach {-> name direction side layer x y} [regexp -all -inline -line \
        {^(\S+)\s+(input|output|inout)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $text] {
      if {$side ni {west east south north}} {
        fail "pin $name has side $side"
      }
      dict set rows $name $side
    }
    foreach bit $bits {
      if {![dict exists $rows $bit]} {
        fail "port $bit has no row"
      }
    }
    set detail "[dict size $rows] rows"
  }
}
puts "VIEW CHECK PASS: $kind $file, $detail"

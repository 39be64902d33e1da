#!/usr/bin/env tclsh
# Netlist with one scan enable tied low

# Run as: tclsh tests/cases/tie_scan_enable.tcl NETLIST BAD_NETLIST INSTANCE
# The chain still traces through the flip-flop, so only the shift simulation can find that it captures D in shift.
if {$argc != 3} {
  puts stderr "usage: tie_scan_enable.tcl NETLIST BAD_NETLIST INSTANCE"
  exit 2
}
lassign $argv source target instance

# Read the netlist
set channel [open $source r]
set text [read $channel]
close $channel

# Find the instance, escaped or plain
set start -1
foreach name [list "\\$instance " "$instance "] {
  set start [string first " $name" $text]
  if {$start >= 0} {
    break
  }
}
if {$start < 0} {
  puts "tie_scan_enable: no instance $instance in $source"
  exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]

# Tie its scan enable to 0
if {[regsub {\.SCE\s*\([^()]*\)} $statement {.SCE(1'b0)} statement] != 1} {
  puts "tie_scan_enable: $instance has no SCE pin"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $statement
puts -nonewline $channel [string range $text [expr {$end + 1}] end]
close $channel
puts "tie_scan_enable: $target ties SCE of $instance to 0"

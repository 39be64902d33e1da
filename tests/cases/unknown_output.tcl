#!/usr/bin/env tclsh
# Netlist with one output forced unknown

# Run as: tclsh tests/cases/unknown_output.tcl NETLIST BAD_NETLIST PORT
# The cells keep driving the old net under a new name, and the port itself is assigned x.
if {$argc != 3} {
  puts stderr "usage: unknown_output.tcl NETLIST BAD_NETLIST PORT"
  exit 2
}
lassign $argv source target port
set inside ${port}_cut

# Read the netlist
set channel [open $source r]
set text [read $channel]
close $channel
if {![regexp -indices -line "^\\s*output\\s+$port\\s*;\\s*$" $text declaration]} {
  puts "unknown_output: $source has no one-bit output $port"
  exit 1
}
set end [string last "endmodule" $text]
if {$end < 0} {
  puts "unknown_output: $source has no endmodule"
  exit 1
}

# Move the cells onto the inside net and drive the port with x
set head [string range $text 0 [lindex $declaration 1]]
set body [string range $text [expr {[lindex $declaration 1] + 1}] [expr {$end - 1}]]
set uses [regsub -all "\\y$port\\y" $body $inside body]
set channel [open $target w]
puts $channel $head
puts $channel " wire $inside;"
puts -nonewline $channel $body
puts $channel " assign $port = 1'bx;"
puts -nonewline $channel [string range $text $end end]
close $channel
puts "unknown_output: $target drives $port to x, its $uses connections moved to $inside"

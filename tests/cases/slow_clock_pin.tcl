#!/usr/bin/env tclsh
# Parasitics with one clock pin's net made resistive

# Run as: tclsh tests/cases/slow_clock_pin.tcl SPEF BAD_SPEF INSTANCE PIN FACTOR
# Every resistor of the net that reaches INSTANCE/PIN is multiplied by FACTOR, which delays that one clock sink.
if {$argc != 5} {
  puts stderr "usage: slow_clock_pin.tcl SPEF BAD_SPEF INSTANCE PIN FACTOR"
  exit 2
}
lassign $argv source target instance pin factor
set escaped [string map {. \\. [ \\[ ] \\] / \\/} $instance]

set input [open $source r]
set output [open $target w]
set section ""
set code ""
set net ""
set slow_net ""
set scaled 0
while {[gets $input line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]

  # Take the instance's code from the name map, then its pin's net
  if {[lindex $fields 0] in {*NAME_MAP *PORTS *D_NET *CONN *CAP *RES *END}} {
    set section [lindex $fields 0]
    if {$section eq "*D_NET"} {
      set net [lindex $fields 1]
    }
  } elseif {$section eq "*NAME_MAP" && $code eq "" && [lindex $fields 1] eq $escaped} {
    set code [lindex $fields 0]
  } elseif {$section eq "*CONN" && $code ne "" && [lindex $fields 0] eq "*I" && [lindex $fields 1] eq "$code:$pin"} {
    set slow_net $net
  } elseif {$section eq "*RES" && $net eq $slow_net && [llength $fields] == 4} {
    lset fields 3 [format %g [expr {[lindex $fields 3] * $factor}]]
    set line [join $fields]
    incr scaled
  }
  puts $output $line
}
close $input
close $output

if {$code eq ""} {
  puts "slow_clock_pin: no $instance in the name map of $source"
  exit 1
}
if {!$scaled} {
  puts "slow_clock_pin: no resistors on the net of $instance/$pin"
  exit 1
}
puts "slow_clock_pin: $target multiplies $scaled resistors of net $slow_net at $instance/$pin by $factor"

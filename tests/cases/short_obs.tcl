#!/usr/bin/env tclsh
# Abstract whose blockages stop short of the north edge

# Run as: tclsh tests/cases/short_obs.tcl LEF BAD_LEF
# The copy ends every blockage 5.2 um below the top of the outline, as the abstract writer does when the block's last shape lies there.
if {$argc != 2} {
  puts stderr "usage: short_obs.tcl LEF BAD_LEF"
  exit 2
}
lassign $argv source target

# Read the abstract
set channel [open $source r]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  puts "short_obs: $source has no OBS section"
  exit 1
}

# Lower the top edge of each blockage
set obs [string range $text $start $end]
set count 0
set shortened ""
foreach line [split $obs "\n"] {
  if {[regexp {^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %s %s %g%s" $head $x1 $y1 $x2 [expr {$y2 - 5.2}] $tail]
    incr count
  }
  lappend shortened $line
}
if {!$count} {
  puts "short_obs: no blockage rectangle in $source"
  exit 1
}
set text [string replace $text $start $end [join $shortened "\n"]]

# Write the copy
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "short_obs: $count blockages of $source lowered by 5.2 um in $target"

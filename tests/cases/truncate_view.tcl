#!/usr/bin/env tclsh
# View cut short in the middle

# Run as: tclsh tests/cases/truncate_view.tcl VIEW BAD_VIEW
# The copy keeps the first half of the file up to a line end, as a write stopped by a full disk would.
if {$argc != 2} {
  puts stderr "usage: truncate_view.tcl VIEW BAD_VIEW"
  exit 2
}
lassign $argv source target

# Read the view
set channel [open $source rb]
set text [read $channel]
close $channel
set cut [string last "\n" $text [expr {[string length $text] / 2}]]
if {$cut < 0} {
  puts "truncate_view: $source has no line end in its first half"
  exit 1
}

# Write the first half
set channel [open $target wb]
puts -nonewline $channel [string range $text 0 $cut]
close $channel
puts "truncate_view: kept [expr {$cut + 1}] of [string length $text] bytes of $source in $target"

#!/usr/bin/env tclsh
# Cell list result

# Run as: tclsh scripts/cell_list_report.tcl RESULT NETLIST...
if {$argc < 2} {
  puts stderr "usage: cell_list_report.tcl RESULT NETLIST..."
  exit 2
}
set result [lindex $argv 0]
set script [file join [file dirname [info script]] cell_list.tcl]

# Check each netlist on its own
set rows {}
set findings {}
set failed 0
foreach path [lrange $argv 1 end] {
  set shown [string map [list "[pwd]/" ""] $path]
  puts "cell_list_report: checking $shown"
  if {![file isfile $path]} {
    lappend rows [list $shown "not found" ""]
    incr failed
    continue
  }
  catch {exec tclsh $script check $path 2>@1} output
  if {![regexp {check \S+: (\d+) instances} $output -> total]} {
    lappend rows [list $shown "not read" ""]
    lappend findings "$shown: [lindex [split [string trim $output] \n] end]"
    incr failed
    continue
  }
  set outside 0
  foreach line [split $output \n] {
    if {[regexp {^\s+(\S+): (\d+), (.+)$} $line -> master count status]} {
      incr outside $count
      lappend findings "$shown: $master, $count instances, $status"
    }
  }
  if {![string match "*CELL LIST PASS*" $output] || $outside} {
    incr failed
  }
  lappend rows [list $shown $total $outside]
}

# Write the table and the verdict
if {$failed} {
  set verdict "CELL LIST FAIL: $failed of [llength $rows] netlists not found, not read or outside the approved list"
} else {
  set verdict "CELL LIST PASS: [llength $rows] netlists, every instance on the approved list"
}
set width [tcl::mathfunc::max 7 {*}[lmap row $rows {string length [lindex $row 0]}]]
set channel [open $result w]
puts $channel "Approved cell list, each netlist from synthesis to the hand-off views"
puts $channel "Written by scripts/cell_list_report.tcl"
puts $channel ""
puts $channel [format "%-*s %10s %17s" $width Netlist Instances "Outside the list"]
foreach row $rows {
  puts $channel [format "%-*s %10s %17s" $width {*}$row]
}
puts $channel ""
foreach finding $findings {
  puts $channel $finding
}
puts $channel $verdict
close $channel
puts "cell_list_report: result written to $result"
puts $verdict
exit [expr {$failed ? 1 : 0}]

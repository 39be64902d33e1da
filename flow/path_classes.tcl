# Worst path of each path class

# Run as: HMU_PATH_CORNER=slow|fast HMU_PATH_ODB=... HMU_PATH_OUT=DIR HMU_BUILD=... HMU_SDC_FILE=... [HMU_PATH_SPEF_DIR=...] openroad -exit -threads 4 flow/path_classes.tcl
# The slow session times setup and the fast one hold, each in an openroad session of its own, because the clock latencies of several loaded corners mix. Both add their rows to DIR/path_classes.txt.
set corner $::env(HMU_PATH_CORNER)
# Give each corner its Liberty, its delay side, which also names its extraction rules, and its check
set corners {
  slow {ss_100C_1v60 max setup}
  fast {ff_n40C_1v95 min hold}
}
lassign [dict get $corners $corner] pvt side check
set odb $::env(HMU_PATH_ODB)
set out $::env(HMU_PATH_OUT)
set lib $::env(HMU_BUILD)/platform/lib/sky130_fd_sc_hd__$pvt.lib
set sram_libs [glob -nocomplain $::env(HMU_BUILD)/views/*.lib]
file mkdir $out

# Check the inputs
foreach file [list $odb $lib $::env(HMU_SDC_FILE)] {
  if {![file exists $file]} {
    puts "PATH CLASSES FAIL: $file is missing"
    exit 1
  }
}
if {[llength $sram_libs] != 2} {
  puts "PATH CLASSES FAIL: [llength $sram_libs] SRAM views under $::env(HMU_BUILD)/views, expected 2"
  exit 1
}

# Read the corner's cells, the SRAMs and the routed block
# The SRAMs have a typical view only. Sign-off times it at every corner under the SDC's 10% derate, and so does this script.
read_liberty $lib
foreach file $sram_libs {
  read_liberty $file
}
read_db $odb

# Take sign-off's parasitics where they were extracted after the database was written, else extract them as the ECO does
set spef ""
if {[info exists ::env(HMU_PATH_SPEF_DIR)]} {
  set spef $::env(HMU_PATH_SPEF_DIR)/$pvt.spef
}
if {$spef eq "" || ![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
  set spef $out/extracted_$pvt.spef
  puts "path classes: extracting $odb with the $side rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$side.calibre
  write_spef $spef
}
puts "path classes: $check at the $corner corner on $odb with $spef"
read_spef $spef

# Read the functional constraints after the parasitics, since the port delays count from clock arrivals
set ::env(HMU_MODE) func
set ::clock_tree_built 1
source $::env(HMU_SDC_FILE)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Open the table, and write its header in the first session
set table_file $out/path_classes.txt
set row_format "%-22s %-5s %-64s %-64s %9s %-6s %s"
set header [expr {![file exists $table_file]}]
set table [open $table_file a]
if {$header} {
  puts $table [format $row_format class check startpoint endpoint "slack ns" corner note]
}
set report $out/path_classes_$corner.rpt
close [open $report w]
set missing {}

# Report the worst path of one class, and count the class missing where its objects or its paths are none
# A path that starts on an SRAM output also gets the Liberty's clock to output and the growth of it that the setup slack allows.
proc worst_path {class args} {
  global side check corner table row_format report missing
  set ends {}
  if {0 ni [lmap {option objects} $args {llength $objects}]} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  }
  if {![llength $ends]} {
    puts "path classes: $class, no $check path"
    puts $table [format $row_format $class $check - - "no path" $corner ""]
    lappend missing $class
    return
  }

  # Read the path end before any other query, which can free it
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set endpoint [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set launched [get_property [lindex [get_property $end points] 0] arrival]
  set note ""
  if {$check eq "setup" && ![$start is_top_level_port] && [get_property [get_cells -of_objects $start] is_memory]} {
    set edge [get_timing_edges -to $start]
    set transition [expr {abs($launched - [get_property $start arrival_max_fall]) < 1e-6 ? "fall" : "rise"}]
    set liberty [get_property $edge delay_max_$transition]
    set derated [expr {$launched - [get_property [get_property $edge from_pin] arrival_max_fall]}]
    set note [format "clock to output %.3f ns in the Liberty, %.3f ns more tolerated" $liberty [expr {$slack * $liberty / $derated}]]
  }
  set row [format $row_format $class $check [get_full_name $start] $endpoint [format %.3f $slack] $corner $note]
  puts $table $row
  puts "path classes: $row"
  report_checks -path_delay $side {*}$args -format full_clock_expanded -digits 4 >> $report
}

# Time the integrator loop, whose registers feed themselves and the next lane's
worst_path "integrator loop" -from [get_pins -quiet *.u_back.loop_height*/CLK] -to [get_pins -quiet *.u_back.loop_height*/D]

# Time the divider stages, from register to register inside one divider
worst_path "divider stage" -from [get_pins -quiet *.u_slope_?.*/CLK] -to [get_pins -quiet *.u_slope_?.*/D]

# Time each SRAM read, launched on the falling edge and captured on the next rising one
foreach sram {u_cal_gain u_cal_offset u_prev_phase u_prev_slope_even u_prev_slope_odd u_prev_height u_mask} {
  worst_path "$sram read" -from [get_cells -quiet $sram.u_macro]
}

# Time the pixel input and height output ports
worst_path "pix_in_ inputs" -from [get_ports -quiet -filter "direction == input" pix_in_*]
worst_path "pix_in_ready" -to [get_ports -quiet pix_in_ready]
worst_path "hgt_out_ready" -from [get_ports -quiet hgt_out_ready]
worst_path "hgt_out_ outputs" -to [get_ports -quiet -filter "direction == output" hgt_out_*]

# Time the register port and the clk_reg registers behind it
worst_path "reg_ inputs" -from [get_ports -quiet -filter "direction == input" reg_*]
worst_path "reg_ outputs" -to [get_ports -quiet -filter "direction == output" reg_*]
worst_path "clk_reg registers" -from [all_registers -clock clk_reg -clock_pins] -to [all_registers -clock clk_reg -data_pins]

# Time the crossings at setup only, because the SDC removes their hold checks
if {$check eq "setup"} {
  worst_path "clk_reg to clk_pix" -from [get_clocks -quiet clk_reg] -to [get_clocks -quiet clk_pix]
  worst_path "clk_pix to clk_reg" -from [get_clocks -quiet clk_pix] -to [get_clocks -quiet clk_reg]
}

# Judge the session
close $table
if {[llength $missing]} {
  puts "PATH CLASSES FAIL: no $check path at the $corner corner in [join $missing {, }]"
  exit 1
}
puts "PATH CLASSES PASS: $check at the $corner corner, table in $table_file, paths in $report"

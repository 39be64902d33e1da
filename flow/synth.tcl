# Synthesis with scan clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep each register's own name through flattening
# Flattening otherwise names a register after the widest-scope alias of its output, such as a port of the parent.
yosys proc
select -set registers t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
setattr -set register_output 1 @registers %co:+\[Q\] @registers %d w:* %i
setattr -set keep 1 a:register_output

# Elaborate and flatten
synth -flatten -top $::env(DESIGN_NAME) -run :fine

# Gate enable registers
# The platform's gate map uses dlclkp, which has no scan enable and would stop the chains in shift.
set gate $::env(HMU_CLOCK_GATE)
clockgate -pos $gate GATE:CLK:GCLK -min_net_size $::env(HMU_CLOCK_GATE_MIN_FLOPS)

# Tie every new gate's scan enable to the port
yosys cd $::env(DESIGN_NAME)
set new_gates [tee -q -s result.string select -list t:$gate n:\$auto\$clockgate* %i]
foreach path [split [string trim $new_gates] "\n"] {
  if {$path eq ""} {
    continue
  }
  set name [string range $path [expr {[string first "/" $path] + 1}] end]
  connect -port $name SCE scan_en
}
yosys cd
puts "Clock gates added: [llength [split [string trim $new_gates] "\n"]]"

# Map to gates without the adder map
synth -top $::env(DESIGN_NAME) -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Name each flip-flop after the register it holds, then release the kept names so dead registers go
# splitnets orders the new bit wires differently from run to run, and ABC followed that order, so one RTL gave 38,847 to 39,062 cells. sort puts the design back in name order.
splitnets
sort
yosys rename -wire -move-to-cell -suffix _q t:\$_*DFF*
setattr -unset keep w:*
opt_clean -purge

# Rename the flip-flops that carry a port's name
# A SPEF node such as hgt_out_quality[2]:10 would otherwise read as a pin of the flip-flop of that name, and the port net would lose its parasitics.
yosys cd $::env(DESIGN_NAME)
set ports {}
foreach path [split [string trim [tee -q -s result.string select -list x:*]] "\n"] {
  lappend ports [string range $path [expr {[string first "/" $path] + 1}] end]
}
set renamed 0
foreach path [split [string trim [tee -q -s result.string select -list c:*]] "\n"] {
  set name [string range $path [expr {[string first "/" $path] + 1}] end]
  regsub {\[[0-9]+\]$} $name {} base
  if {$base in $ports} {
    yosys rename $name ${name}_q
    incr renamed
  }
}
yosys cd
puts "Flip-flops renamed off port names: $renamed"

# Map flip-flops without scan or enable flops, which scan replacement adds later
set flop_dont_use {}
foreach pattern {sdf* sedf* edf*} {
  lappend flop_dont_use -dont_use sky130_fd_sc_hd__$pattern
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$flop_dont_use
opt

# Map logic for the clock period
setundef -zero
abc {*}$abc_args
splitnets
sort
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

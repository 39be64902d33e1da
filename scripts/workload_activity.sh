#!/usr/bin/env bash
# Switching activity of the workload run on a gate-level netlist
set -u

cd "$(dirname "$0")/.."
flow_results=build/flow/results/sky130hd/haro_hmu/base
netlist="${1:-$flow_results/6_final.v}"
work="${2:-build/checks/idle_power}"
run_limit=3600

fail() {
  echo "WORKLOAD ACTIVITY FAIL: $1"
  exit 1
}

# Check tools and inputs
for tool in verilator yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
liberty="${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
models=(tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
  tests/models/sky130_clock_gates.v)
for file in "$netlist" "$liberty" rtl/hmu_pkg.sv tb/haro_hmu_tb.sv tests/workload_dump.sv tests/cases/workload.hex \
    scripts/vcd_window.py "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
case "$work" in
  build/?*) ;;
  *) fail "the work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work"

# Model the cells from their Liberty functions
# Take the cells from Liberty, because Verilator ran the synthesized netlist wrongly with the kit's UDP models (the first output beat had height 0 and no hgt_out_sof). The clock gates have no function there and come from tests/models.
echo "workload_activity: writing cell models from $liberty"
if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1; then
  tail -n 5 "$work/cells.log"
  fail "yosys could not write cell models from $liberty"
fi
models+=("$work/cells.v")

# Give the bench the netlist's lane count
lane_msb=$(sed -nE 's/^\s*output \[([0-9]+):0\] hgt_out_lane_valid;.*/\1/p' "$netlist" | head -n 1)
[ -n "$lane_msb" ] || fail "no hgt_out_lane_valid port in $netlist"
package="$work/hmu_pkg.sv"
sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $((lane_msb + 1));/" rtl/hmu_pkg.sv > "$package"
grep -q "localparam int LANES = $((lane_msb + 1));" "$package" || fail "no LANES parameter in rtl/hmu_pkg.sv"

# Build the bench around the netlist, dumping the block's nets
# Keep the modules apart with -fno-inline. With the routed netlist inlined into the traced bench, Verilator 5.046 stops
# in V3Localize with "AstVarRef not under function" at the bench's forked clock task.
echo "workload_activity: building $netlist with $((lane_msb + 1)) lanes in $work"
if ! verilator --binary --timing --trace --trace-underscore -j 3 -fno-inline -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps \
    --top-module workload_dump -Mdir "$work/obj" -o workload_dump \
    "$package" "$netlist" "${models[@]}" tb/haro_hmu_tb.sv tests/workload_dump.sv > "$work/build.log" 2>&1; then
  tail -n 10 "$work/build.log"
  fail "the bench does not build, see $work/build.log"
fi

# Run the workload
echo "workload_activity: running +test=workload"
timeout "$run_limit" "$work/obj/workload_dump" +test=workload +period_ns=12.5 "+vcd=$work/workload.vcd" \
  > "$work/workload.log" 2>&1
status=$?
grep '^FIGURE' "$work/workload.log" | sed 's/^/    /'
[ "$status" -ne 124 ] || fail "the workload run timed out after $run_limit s"
last=$(grep -v '^- ' "$work/workload.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$work/workload.log"; then
  grep -m 3 -E 'BENCH FAIL|%Error|FAIL' "$work/workload.log" | sed 's/^/    /'
  fail "the workload run did not pass on the netlist, status $status, see $work/workload.log"
fi

# Cut the full-load and idle windows
figure() {
  sed -nE "s/^FIGURE $1 ([0-9.]+)$/\1/p" "$work/workload.log" | tail -n 1
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  [ -n "$value" ] || fail "the workload log lacks a window FIGURE line"
done
echo "workload_activity: cutting load $load_start to $load_end ns and idle $idle_start to $idle_end ns"
if ! python3 scripts/vcd_window.py "$work/workload.vcd" \
    --window load "$load_start" "$load_end" "$work/load.vcd" \
    --window idle "$idle_start" "$idle_end" "$work/idle.vcd" > "$work/window.log" 2>&1; then
  cat "$work/window.log"
  fail "the windows could not be cut from $work/workload.vcd"
fi
sed 's/^/    /' "$work/window.log"
rm -f "$work/workload.vcd"
printf 'load %s %s\nidle %s %s\n' "$load_start" "$load_end" "$idle_start" "$idle_end" > "$work/windows.txt"
echo "WORKLOAD ACTIVITY PASS"

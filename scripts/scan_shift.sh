#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist
set -u

cd "$(dirname "$0")/.."
flow_results=build/flow/results/sky130hd/haro_hmu/base
design="${1:-$flow_results/6_final.odb}"
work="${SCAN_SHIFT_WORK:-build/checks/scan_shift}"
bench=tests/scan_shift_tb.sv
run_limit=1800

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

# Check tools and inputs
for tool in openroad python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cells="${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
models=(tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in "$design" "$bench" scripts/scan_chains.py "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
case "$work" in
  build/?*) ;;
  *) fail "the work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work"

# Write the netlist from the database
case "$design" in
  *.odb)
    netlist="$work/netlist.v"
    echo "scan_shift: writing $netlist from $design"
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    if ! openroad -exit -no_init -threads 3 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || [ ! -s "$netlist" ]; then
      tail -n 5 "$work/write_netlist.log"
      fail "openroad did not write a netlist from $design"
    fi
    ;;
  *.v)
    netlist="$design"
    ;;
  *)
    fail "$design is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

# Trace the chains
echo "scan_shift: tracing the chains of $netlist"
python3 scripts/scan_chains.py "$netlist" --list "$work/chains.txt" > "$work/chains.log" 2>&1
status=$?
sed 's/^/    /' "$work/chains.log"
[ "$status" -eq 0 ] || fail "$(grep -m 1 -E 'broken|cannot' "$work/chains.log")"
plusargs=()
while read -r _ index _ length _ inverted; do
  plusargs+=("+length$index=$length" "+inverted$index=$inverted")
done < <(grep -E '^chain [0-9]+ length [0-9]+ inverted [01]$' "$work/chains.log")
[ "${#plusargs[@]}" -eq 18 ] || fail "the tracer reported $((${#plusargs[@]} / 2)) chains, not 9"

# Size the bench from the netlist's ports
lane_msb=$(sed -nE 's/^\s*output \[([0-9]+):0\] hgt_out_lane_valid;.*/\1/p' "$netlist" | head -n 1)
[ -n "$lane_msb" ] || fail "no hgt_out_lane_valid port in $netlist"

# Compile and shift
# Give the flip-flops a 1 ns clock-to-output delay. The clock tree buffers and gates of a routed netlist add zero-delay
# steps in front of some flip-flops, so with #0 a stage can take its neighbor's new value and the chain shifts short.
echo "scan_shift: compiling with $((lane_msb + 1)) lanes"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -P"scan_shift_tb.LANES=$((lane_msb + 1))" \
    -o "$work/scan_shift.vvp" "$bench" "$netlist" "${models[@]}" > "$work/build.log" 2>&1; then
  grep -E 'error|assert' "$work/build.log" | head -n 5 | sed 's/^/    /'
  fail "the netlist does not compile in Icarus, see $work/build.log"
fi
echo "scan_shift: shifting, log in $work/scan_shift.log"
timeout "$run_limit" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^(scan|SCAN ERROR)' "$work/scan_shift.log" | sed 's/^/    /'
[ "$status" -ne 124 ] || fail "the shift simulation timed out after $run_limit s"
last=$(grep -E '^SCAN SHIFT BENCH (PASS|FAIL)' "$work/scan_shift.log" | tail -n 1)
case "$last" in
  "SCAN SHIFT BENCH PASS")
    [ "$status" -eq 0 ] || fail "the simulation ended with status $status"
    lengths=$(sed -nE 's/^scan: chain ([0-9]+) on \S+ length ([0-9]+) .*/\2/p' "$work/scan_shift.log" | paste -sd ' ')
    [ "$(echo "$lengths" | wc -w)" -eq 9 ] || fail "the bench reported $(echo "$lengths" | wc -w) chains, not 9"
    echo "scan_shift: chain lengths $lengths"
    echo "SCAN SHIFT PASS"
    ;;
  "SCAN SHIFT BENCH FAIL")
    fail "$(grep '^SCAN ERROR' "$work/scan_shift.log" | sed 's/^SCAN ERROR: //' | paste -sd ';' | sed 's/;/; /g')"
    ;;
  *)
    fail "the simulation ended without a verdict, status $status, see $work/scan_shift.log"
    ;;
esac

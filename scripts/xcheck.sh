#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -u

cd "$(dirname "$0")/.."
flow_results=build/flow/results/sky130hd/haro_hmu/base
netlist="${1:-$flow_results/6_final.v}"
work="${XCHECK_WORK:-build/checks/xcheck}"
bench=tests/xcheck_tb.sv
run_limit=1800
reasons=()

verdict() {
  if [ "${#reasons[@]}" -eq 0 ]; then
    echo "XCHECK PASS"
    exit 0
  fi
  local joined
  joined=$(printf '%s; ' "${reasons[@]}")
  echo "XCHECK FAIL: ${joined%; }"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    reasons+=("$tool is not installed")
  fi
done
cells="${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
models=(tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in rtl/hmu_pkg.sv rtl/haro_hmu.sv "$bench" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    reasons+=("$file is missing")
  fi
done
if [ "$netlist" != none ] && [ ! -f "$netlist" ]; then
  reasons+=("netlist $netlist is missing")
fi
if [ "${#reasons[@]}" -ne 0 ]; then
  verdict
fi
mkdir -p "$work"

# Compile one design with the bench and run it
# Usage: simulate NAME LANES SOURCE...
simulate() {
  local name="$1"
  local lanes="$2"
  shift 2
  local log="$work/$name.log"
  local status
  local last

  # Give the flip-flops and latches a 1 ns clock-to-output delay. With #0 the zero-delay clock tree buffers and gates
  # of a routed netlist let a flip-flop late on the tree take the new value of one early on it.
  echo "xcheck: compiling $name"
  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -P"xcheck_tb.LANES=$lanes" \
      -o "$work/$name.vvp" rtl/hmu_pkg.sv "$bench" "$@" "${models[@]}" > "$work/$name.build.log" 2>&1; then
    grep -E 'error|assert|sorry' "$work/$name.build.log" | head -n 5 | sed 's/^/    /'
    reasons+=("$name does not compile in Icarus: $(grep -m 1 -E 'error|assert' "$work/$name.build.log")")
    return
  fi

  echo "xcheck: running $name"
  timeout "$run_limit" vvp -n "$work/$name.vvp" > "$log" 2>&1
  status=$?
  grep -E '^xcheck:' "$log" | sed 's/^/    /'
  grep -E '^XCHECK ERROR' "$log" | head -n 5 | sed 's/^/    /'
  last=$(grep -E '^XCHECK BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    reasons+=("$name timed out after $run_limit s")
  elif [ "$last" = "XCHECK BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "xcheck: $name passed"
  elif [ "$last" = "XCHECK BENCH FAIL" ]; then
    reasons+=("$name: $(grep -m 1 -E '^XCHECK ERROR' "$log" | sed 's/^XCHECK ERROR //')")
  else
    reasons+=("$name ended without a verdict, exit status $status, see $log")
  fi
}

# Run the RTL
lanes=$(sed -nE 's/^\s*localparam int LANES = ([0-9]+);.*/\1/p' rtl/hmu_pkg.sv)
if [ -z "$lanes" ]; then
  reasons+=("no LANES in rtl/hmu_pkg.sv")
  verdict
fi
rtl_sources=()
for file in rtl/*.sv; do
  [ "$file" = rtl/hmu_pkg.sv ] || rtl_sources+=("$file")
done
# Icarus 13 stops with an assertion in elab_expr.cc on a member select of an
# unpacked array of packed structs, which the RTL uses throughout, so the RTL
# run is left out when XCHECK_RTL is 0 and only netlists are simulated.
if [ "${XCHECK_RTL:-1}" = 0 ]; then
  echo "xcheck: RTL not simulated, Icarus 13 cannot elaborate its struct array selects"
else
  simulate rtl "$lanes" "${rtl_sources[@]}"
fi

# Run the netlist at its own lane count
if [ "$netlist" != none ]; then
  lane_msb=$(sed -nE 's/^\s*output \[([0-9]+):0\] hgt_out_lane_valid;.*/\1/p' "$netlist" | head -n 1)
  if [ -z "$lane_msb" ]; then
    reasons+=("no hgt_out_lane_valid port in $netlist")
  else
    echo "xcheck: netlist $netlist with $((lane_msb + 1)) lanes"
    simulate netlist "$((lane_msb + 1))" "$netlist"
  fi
fi

verdict

#!/usr/bin/env bash
# Build and run the Haro-HMU testbench
set -u

cd "$(dirname "$0")/.."
period_ns=12.5
build=build/bench

runs=(
  "+test=workload"
  "+test=gaps,busy_flush"
  "+test=calibration"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=corners"
  "+test=frames,early_sof_config"
  "+test=registers"
  "+test=reset_pix"
  "+test=reset_reg"
  "+test=reset_both"
  "+test=stalls +seed=3"
)

# Pick the lane count, patching a copy of the package when it differs
package=rtl/hmu_pkg.sv
current=$(sed -n -E 's/.*localparam int LANES = ([0-9]+);.*/\1/p' "$package")
if [ -z "$current" ]; then
  echo "error: no LANES parameter in $package"
  exit 1
fi
lanes="${1:-$current}"
case "$lanes" in
  3 | 4 | 5) ;;
  *)
    echo "error: LANES must be 3, 4 or 5, not $lanes"
    exit 1
    ;;
esac
work="$build/lanes$lanes"
mkdir -p "$work"
if [ "$lanes" != "$current" ]; then
  package="$work/hmu_pkg.sv"
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" rtl/hmu_pkg.sv > "$package"
fi

# Collect the sources
for file in rtl/haro_hmu.sv tb/haro_hmu_tb.sv tb/haro_hmu_gate_probe.sv; do
  if [ ! -f "$file" ]; then
    echo "error: $file is missing"
    exit 1
  fi
done
sources=("$package")
for file in rtl/*.sv; do
  [ "$file" = rtl/hmu_pkg.sv ] || sources+=("$file")
done
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
models=(tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v)
for model in "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$model" ]; then
    echo "error: $model is missing"
    exit 1
  fi
done

# Build
# Only this regression binds the probe on the back halves' gated clocks, and +gate_check below
# makes every run check them, because the sign-off bench must not reach inside the design.
echo "building the testbench with LANES = $lanes in $work"
if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps \
    --top-module haro_hmu_tb -Mdir "$work/obj" -o haro_hmu_tb \
    "${sources[@]}" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/haro_hmu_tb.sv tb/haro_hmu_gate_probe.sv > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "error: build failed, see $work/build.log"
  exit 1
fi

# Run every plusargs entry from the project root
mkdir -p "$work/logs"
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs//+/}" | tr ' ' ',')
  log="$work/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj/haro_hmu_tb" $plusargs +gate_check "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s  %5.1f s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = FAIL ]; then
    grep -E 'BENCH FAIL|%Error|Assertion' "$log" | head -n 3 | sed 's/^/    /'
    [ "$status" -eq 0 ] || echo "    exit status $status"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

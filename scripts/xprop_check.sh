#!/bin/bash
# Four-state reset check of the control outputs (Icarus)
#
# Usage: scripts/xprop_check.sh [RTL_DIR]
# RTL_DIR defaults to rtl/. The script exits nonzero when a control output is
# X or Z after reset, or when the simulation cannot be built or run.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/xprop
mkdir -p "$build"

# Build
sources=("$rtl/crop_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = crop_pkg.sv ] || sources+=("$file")
done
echo "xprop: building from $rtl"
if ! iverilog -g2012 -o "$build/crop_xprop" -I "$rtl" "${sources[@]}" \
    "$root/tb/models/fakeram_256x64.v" "$root/tb/models/ICGx2_ASAP7_75t_L.v" \
    "$root/tb/crop_xprop_tb.sv" > "$build/build.log" 2>&1; then
  grep -i "error\|assert\|abort" "$build/build.log" | head -20
  echo "xprop: FAIL, the simulation does not build (see $build/build.log)"
  exit 1
fi

# Run
echo "xprop: running"
vvp -n "$build/crop_xprop" > "$build/run.log" 2>&1
status=$?
grep -v "^VCD" "$build/run.log" | head -40
if [ $status -ne 0 ]; then
  echo "xprop: FAIL, vvp exited with $status"
  exit 1
fi
if grep -q "^XPROP PASS" "$build/run.log" && ! grep -q "^UNKNOWN" "$build/run.log"; then
  echo "xprop: PASS"
  exit 0
fi
echo "xprop: FAIL"
exit 1

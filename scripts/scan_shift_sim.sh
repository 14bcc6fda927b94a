#!/bin/bash
# Scan shift simulation
#
# Usage: scripts/scan_shift_sim.sh [NETLIST.v | DATABASE.odb] [WORK_DIR]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/crop/results/asap7/crop/base
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=${2:-$root/build/own_checks/scan_sim}

fail() {
  echo "scan_sim: FAIL, $*"
  exit 1
}

# Pick the latest database unless one is given.
input=${1:-}
if [ -z "$input" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      input=$results/$stage.odb
      break
    fi
  done
  [ -n "$input" ] || fail "no database under $results"
fi
[ -f "$input" ] || fail "no file $input"
input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
case $input in
  "$work"/*) fail "$input lies inside the work folder $work" ;;
esac
rm -rf "${work:?}"/*
echo "scan_sim: $input"

# Write the netlist from a database.
case $input in
  *.odb)
    netlist=$work/crop.v
    echo "scan_sim: writing $netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist (see $work/write_netlist.log)"
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither a netlist (.v) nor a database (.odb)"
    ;;
esac
grep -q "^module crop " "$netlist" || fail "no module crop in $netlist"

# Trace the chains for their lengths and inversions.
echo "scan_sim: tracing the chains"
python3 "$root/scripts/scan_chains.py" "$netlist" > "$work/chains.txt"
status=$?
cat "$work/chains.txt"
[ $status -eq 0 ] || fail "the chains do not trace from scan_in to scan_out"
plusargs=()
while read -r word chain field length field2 inversions; do
  if [ "$word" = chain ] && [ "$field" = length ] && [ "$field2" = inversions ]; then
    plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
  fi
done < "$work/chains.txt"
[ ${#plusargs[@]} -eq 16 ] || fail "traced $((${#plusargs[@]} / 2)) of 8 chains"

# Generate models of the cells used, from Liberty by flavor.
masters=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|R|SL) ' "$netlist" | tr -d ' ' | sort -u)
[ -n "$masters" ] || fail "no ASAP7 cell in $netlist"
models=$work/cells.v
{
  for flavor in $(echo "$masters" | sed 's/.*_ASAP7_75t_//' | sort -u); do
    case $flavor in
      L) vt=LVT ;;
      R) vt=RVT ;;
      SL) vt=SLVT ;;
    esac
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
        [ -f "$lib" ] || { echo "scan_sim: no $group $vt Liberty in $platform" >&2; exit 1; }
        echo "read_liberty -ignore_miss_func $lib"
      done
    done
  done
  echo "select $(echo $masters)"
  echo "write_verilog -selected -noattr $models"
} > "$work/models.ys" || fail "the Liberty files are incomplete"
echo "scan_sim: generating models of $(echo "$masters" | wc -l) cells"
yosys -q -s "$work/models.ys" > "$work/models.log" 2>&1 || fail "yosys could not write the models (see $work/models.log)"

# Take the clock gates' latch from its own model, and leave taps empty.
for master in $masters; do
  grep -q "^module $master(" "$models" && continue
  case $master in
    ICG*)
      sed "s/ICGx2_ASAP7_75t_L/$master/" "$root/tb/models/ICGx2_ASAP7_75t_L.v" >> "$models"
      ;;
    TAPCELL* | FILLER* | DECAP*)
      echo "module $master(); endmodule" >> "$models"
      ;;
    *)
      fail "no model of $master"
      ;;
  esac
done

# Build
echo "scan_sim: building with Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module crop_scan_tb --Mdir "$work/obj" -o crop_scan \
  "$models" "$root/tb/models/fakeram_256x64.v" "$netlist" "$root/tb/crop_scan_tb.sv" \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/crop_scan" ]; then
  grep -m 20 "%Error" "$work/build.log"
  fail "the simulation does not build (see $work/build.log)"
fi

# Run
echo "scan_sim: shifting"
"$work/obj/crop_scan" "${plusargs[@]}" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
grep -q "^SCAN PASS" "$work/run.log" || fail "no pass line in $work/run.log"
grep -q "^MISS" "$work/run.log" && fail "misses in $work/run.log"
echo "scan_sim: PASS"

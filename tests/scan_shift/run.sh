#!/usr/bin/env bash
# Scan shift simulation through every chain
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="$root/build/tests/scan_shift"
netlist=""
seed=1
stages=""
unknown=()
pattern=256
limit="${SCAN_SHIFT_TIMEOUT:-1800}"

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --stages) stages="$2"; shift 2 ;;
    --unknown-in-shift) unknown=(--unknown-in-shift "$2"); shift 2 ;;
    *) netlist="$1"; shift ;;
  esac
done
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/shift.vvp" "$out/shift.log" "$out/stages.sv"

# Count the scan flops
flops=$(awk '$1 ~ /^SDFH/' "$netlist" | wc -l)
[ "$flops" -gt 0 ] || fail "no SDFH cells in $netlist"

# A chain longer than half as much again as the mean fails the spread
# anyway, so the marker is awaited no longer than that.
bound=$(( (flops + 15) / 16 * 3 / 2 ))
echo "scan_shift: $netlist has $flops SDFH cells, chains searched up to $bound flops"

# Build the cell and SRAM models
python3 "$here/cell_models.py" "$netlist" --out "$out/cells.v" "${unknown[@]}" || fail "cell models not written"
python3 "$here/sram_models.py" "$root"/tb/models/fakeram7_*.sv --out "$out/models" || fail "SRAM models not written"

# Flops whose output is forced to X once their data input moves in shift
extra=()
if [ -n "$stages" ]; then
  python3 "$here/stage_forces.py" "$netlist" --match "$stages" --out "$out/stages.sv" \
    || fail "no stage watcher written for $stages"
  extra=(-s scan_shift_stages "$out/stages.sv")
fi

# Compile
echo "scan_shift: compiling"
if ! timeout 900 iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb "${extra[@]}" "$here/scan_shift_tb.sv" \
    "$netlist" "$out/cells.v" "$out"/models/fakeram7_*.sv > "$out/compile.log" 2>&1; then
  head -n 40 "$out/compile.log"
  fail "compile error, see $out/compile.log"
fi

# Shift
echo "scan_shift: simulating, time-out $limit s"
timeout "$limit" vvp -n "$out/shift.vvp" +bound=$bound +pattern=$pattern +seed=$seed 2>&1 | tee "$out/shift.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "time-out after $limit s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"

# The stage watcher must have run to the end
if [ -n "$stages" ]; then
  grep -q "^scan_shift: [0-9]* stages watched" "$out/shift.log" || fail "stage watcher did not start"
  grep -q "^scan_shift: [0-9]* of [0-9]* stages forced to X" "$out/shift.log" || fail "stage watcher did not report"
fi

# Judge the lengths and the pattern
python3 "$here/check_chains.py" "$out/shift.log" --flops "$flops" --pattern "$pattern" \
  --netlist "$netlist" --chains "$out/chains.txt"

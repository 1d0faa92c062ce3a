#!/usr/bin/env bash
# Four-state power-up reset simulation
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
models="$root/tests/scan_shift"
out="$root/build/tests/reset_x"
netlist=""
rtl=0
limit="${RESET_X_TIMEOUT:-1200}"

fail() {
  echo "RESET_X FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=1; shift ;;
    --out) out="$2"; shift 2 ;;
    *) netlist="$1"; shift ;;
  esac
done
if [ "$rtl" -eq 1 ]; then
  out="$out/rtl"
else
  [ -n "$netlist" ] || fail "give --rtl or a netlist"
  [ -f "$netlist" ] || fail "no netlist $netlist"
  netlist="$(realpath "$netlist")"
  out="$out/gates"
fi
mkdir -p "$out"
rm -f "$out/reset.vvp" "$out/reset.log"
cd "$root" || fail "no project root"

# Collect the design
if [ "$rtl" -eq 1 ]; then
  sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json not read"

  # Icarus cannot elaborate the unpacked array parameters of the SECDED
  # modules, so those alone are read by Yosys, as in synthesis, and written
  # out as plain Verilog.
  secded=$(printf '%s\n' $sources | grep '/secded_')
  secded=$(echo $secded)
  others=$(printf '%s\n' $sources | grep -v '/secded_')
  tops=$(for file in $secded; do printf -- '--top %s ' "$(basename "$file" .sv)"; done)
  echo "reset_x: RTL, converting $(echo $secded | wc -w) SECDED modules with Yosys"
  yosys -q -m slang -p "read_slang $secded $tops; proc; opt_clean; write_verilog -noattr $out/secded.v" \
    > "$out/yosys.log" 2>&1 || { cat "$out/yosys.log"; fail "SECDED modules not converted"; }
  design="$others $out/secded.v"
  cells_from="$others"
else
  echo "reset_x: netlist $netlist"
  design="$netlist"
  cells_from="$netlist"
fi

# Build the cell and SRAM models
python3 "$models/cell_models.py" $cells_from --out "$out/cells.v" || fail "cell models not written"
python3 "$models/sram_models.py" tb/models/fakeram7_*.sv --out "$out/models" || fail "SRAM models not written"

# Compile
echo "reset_x: compiling"
if ! timeout 900 iverilog -g2012 -o "$out/reset.vvp" -s reset_x_tb "$here/reset_x_tb.sv" \
    $design "$out/cells.v" "$out"/models/fakeram7_*.sv > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$out/compile.log" | head -n 40
  fail "compile error, see $out/compile.log"
fi

# Simulate
echo "reset_x: simulating, time-out $limit s"
timeout "$limit" vvp -n "$out/reset.vvp" 2>&1 | tee "$out/reset.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "time-out after $limit s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"

# The bench prints the verdict last
grep -q "^RESET_X PASS" "$out/reset.log" || exit 1
! grep -q "^RESET_X FAIL" "$out/reset.log" || exit 1

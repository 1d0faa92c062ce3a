#!/usr/bin/env bash
# Capture clock controller test on Icarus with the kit's cell models
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/tests/scan_clock"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

# Build the bench
iverilog -g2012 -o "$out/scan.vvp" -s scan_clock_ctrl_tb "$root/tests/scan_clock/scan_clock_ctrl_tb.sv" \
  "$root/rtl/scan_clock_ctrl.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/clock_gate.sv" "$root/rtl/clock_mux.sv" \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# Run at the core and APB clock rates
status=0
for half in 0.4685 5.0; do
  echo "scan_clock: half period $half ns"
  vvp -n "$out/scan.vvp" +half=$half | tee "$out/run_$half.log" | grep -v finish
  grep -q "SCAN_CLOCK_CTRL PASS" "$out/run_$half.log" || status=1
done
exit $status

#!/usr/bin/env bash
# Reset synchronizer test on Icarus
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/tests/reset_sync"
mkdir -p "$out"

# Build and run the bench
echo "reset_sync: compiling"
iverilog -g2012 -o "$out/reset_sync.vvp" -s reset_sync_tb "$root/tests/reset_sync/reset_sync_tb.sv" "$root/rtl/reset_sync.sv"
vvp -n "$out/reset_sync.vvp" | tee "$out/run.log" | grep -v finish
grep -q "RESET_SYNC PASS" "$out/run.log"

#!/usr/bin/env bash
# Builds and runs the two-node ring testbench. An optional argument replaces rtl/atg_ring.sv.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
ring_source=$(realpath "${1:-$root/rtl/atg_ring.sv}")
build=$root/build/ring/sim_$(echo "$ring_source" | md5sum | cut -c1-8)
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ps/1ps \
  --top-module ring_tb --Mdir "$build/obj" -o ring_tb \
  "$root/rtl/atg_pkg.sv" "$root/rtl/atg_sync.sv" "$root/rtl/atg_cdc.sv" "$ring_source" \
  "$root/tests/ring/ring_engine_stub.sv" "$root/tests/ring/ring_tb.sv" \
  > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

timeout 120 "$build/obj/ring_tb" > "$build/sim.log" 2>&1
status=$?
grep -v -E '^- |^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$summary" ] || fail "no summary line in $build/sim.log"
[ "$(grep -v '^- ' "$build/sim.log" | tail -1)" = "$summary" ] || fail "output after the summary line"

failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
passed=$(echo "$summary" | sed -E 's/^([0-9]+) passed.*/\1/')
[ "$passed" -gt 0 ] || fail "no test ran"
echo "$summary"
[ "$failed" -eq 0 ]

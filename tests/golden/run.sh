#!/usr/bin/env bash
# Runs the top-level testbench with the golden read-enable check bound in.
# Optional arguments: an RTL folder in place of rtl/, and a build folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
build=$(realpath -m "${2:-$root/build/golden/sim_$(echo "$rtl" | md5sum | cut -c1-8)}")
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# sources as design.json lists them, with the RTL taken from $rtl
sources=$(cd "$root" && python3 -c '
import json, sys
design = json.load(open("design.json"))
print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in design["files"]))
print(" ".join(design["bench"]["files"]))
' "$rtl") || fail "design.json could not be read"
rtl_files=$(echo "$sources" | sed -n 1p)
bench_files=$(echo "$sources" | sed -n 2p)

cd "$root"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module hummock_atg_tb --Mdir "$build/obj" -o bench -I"$root/tb" \
  models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.v models/fakeram_256x64.v \
  $rtl_files $bench_files tests/golden/golden_reads.sv \
  > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

passed=0
failed=0
for test in workload random; do
  timeout 120 "$build/obj/bench" +test=$test > "$build/$test.log" 2>&1
  status=$?
  checked=$(grep -E '^golden reads checked: [0-9]+$' "$build/$test.log" | sed -E 's/.*: //')
  grep -E 'CHECK FAILED' "$build/$test.log" | head -5
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$build/$test.log" && ! grep -q 'BENCH FAIL' "$build/$test.log" \
      && [ "${checked:-0}" -gt 0 ]; then
    echo "$test: ${checked} golden reads checked"
    passed=$((passed + 1))
  else
    echo "$test: failed (status $status, ${checked:-no} golden reads checked), see $build/$test.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

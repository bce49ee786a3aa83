#!/usr/bin/env bash
# Four-state reset check in Icarus. Usage: run.sh [RTL file that replaces its namesake ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# source list, with replacements swapped in by file name
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json") || fail "cannot read the file list from design.json"
[ ${#sources[@]} -gt 0 ] || fail "empty file list in design.json"
for index in "${!sources[@]}"; do
  sources[$index]=$root/${sources[$index]}
done

for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  replacement=$(realpath "$replacement")
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no file of the design"
done

tag=rtl
[ $# -gt 0 ] && tag=rtl_$(realpath "$@" | md5sum | cut -c1-8)
build=$root/build/xprop/$tag
mkdir -p "$build"

models=("$root/models/ICGx1_ASAP7_75t_L.v" "$root/models/fakeram_256x64.v" "$root/models/fakeregfile_128x64.v")

# Icarus cannot read this RTL (keyed struct patterns, variable indices into
# multi-dimensional packed arrays), so slang elaborates it with the options of
# the synthesis flow and yosys writes it back out as flat Verilog.
cat > "$build/elaborate.ys" <<EOF
read_verilog -lib ${models[*]}
read_slang -j 4 -D SYNTHESIS --compat=vcs --ignore-assertions --top hummock_atg ${sources[*]}
hierarchy -check -top hummock_atg
proc
pmuxtree
bmuxmap
demuxmap
bwmuxmap
write_verilog -noattr $build/hummock_atg_elab.v
EOF
yosys -q -l "$build/elaborate.log" "$build/elaborate.ys" > /dev/null 2>&1 \
  || fail "elaboration failed, see $build/elaborate.log"

# The netlist's muxes merge both inputs on an unknown select, as gates do,
# where an RTL if would take its else branch and hide the unknown.
netlist=$build/hummock_atg_elab.v

iverilog -g2012 -o "$build/xprop_tb.vvp" -s xprop_tb "$netlist" "${models[@]}" "$root/tests/xprop/xprop_tb.sv" \
  > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

timeout 600 vvp -n "$build/xprop_tb.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v -E '^PASS |^[0-9]+ passed, [0-9]+ failed$|\$finish called' "$build/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$summary" ] || fail "no summary line in $build/sim.log"
[ "$(grep -v '\$finish called' "$build/sim.log" | tail -1)" = "$summary" ] || fail "output after the summary line"

failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
passed=$(echo "$summary" | sed -E 's/^([0-9]+) passed.*/\1/')
[ "$passed" -gt 0 ] || fail "no test ran"
echo "$summary"
[ "$failed" -eq 0 ]

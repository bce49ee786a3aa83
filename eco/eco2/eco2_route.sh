#!/bin/sh
# eco2 metal-only route: change list, routing passes, splice and check
# usage: eco2_route.sh START_DEF PATCHED_DEF OUT_DIR [ANCHORS]

set -e
start=$1
patched=$2
out=$3
anchors=$4
here=$(cd "$(dirname "$0")" && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7_m7}
export ECO2_THREADS=${ECO2_THREADS:-4}
mkdir -p "$out" && rm -rf "$out"/pass[0-9]* "$out/final.def" "$out/passes.txt"

python3 "$here/eco2_splice.py" changes --start "$start" --patched "$patched" --platform "$PLATFORM_DIR" \
  ${anchors:+--anchors "$anchors"} ${ECO2_TAP_ALL:+--tap-all} --out "$out/changes.txt" --held "$out/held.txt"

# Each tapped net keeps its wiring and gains a branch. The router does not
# see the old wiring of a net that it routes, so the branches go first, in
# passes of their own, with the stale wiring of every net still to be
# rerouted left out. Tapped nets whose wiring lies far apart share a pass.
# Then the new and rerouted nets, the spares' tie nets among them, go in one
# pass. With the branches last, a spare's pin was closed off by the wiring
# of its other pins, and with the tie nets last, they did not converge.
began=$(date +%s)
{
  python3 "$here/eco2_pass.py" batches --patched "$patched" --changes "$out/changes.txt" --platform "$PLATFORM_DIR"
  grep '^reroute ' "$out/changes.txt" | awk '{printf "%s ", $2} END {print ""}'
} > "$out/passes.txt"

input=$patched
number=0
while read -r nets; do
  [ -n "$nets" ] || continue
  number=$((number + 1))
  pass=$out/pass$number
  mkdir -p "$pass"
  python3 "$here/eco2_pass.py" prepare --patched "$input" --eco-patched "$patched" --changes "$out/changes.txt" --platform "$PLATFORM_DIR" \
    --out "$pass/changes.txt" --held "$pass/held.txt" $nets
  ECO2_PATCHED_DEF=$input ECO2_CHANGES=$pass/changes.txt ECO2_HELD=$pass/held.txt \
  ECO2_ROUTED_DEF=$pass/routed.def ECO2_DRC_REPORT=$pass/route_drc.rpt \
    openroad -no_init -exit "$here/eco2_route.tcl" > "$pass/route.log" 2>&1 || {
    grep -E "eco2|ERROR" "$pass/route.log"
    echo "eco2 route: pass $number failed, see $pass/route.log"
    exit 1
  }
  grep -E "^eco2: [0-9]+ violations" "$pass/route.log" | sed "s/^eco2:/eco2 pass $number ($nets):/"
  python3 "$here/eco2_splice.py" splice --patched "$input" --routed "$pass/routed.def" \
    --changes "$pass/changes.txt" --out "$pass/final.def" > /dev/null
  rm -f "$pass/routed_input.def" "$pass/held.txt"
  input=$pass/final.def
done < "$out/passes.txt"
cp "$input" "$out/final.def"
echo "$began $(date +%s) $number" | awk '{printf "eco2 route: %d passes in %d s\n", $3, $2 - $1}'

# The router's own check of the whole layout may add no marker to the start's
for layout in start final; do
  case $layout in start) def=$start ;; final) def=$out/final.def ;; esac
  ECO2_DRC_DEF=$def ECO2_DRC_REPORT=$out/${layout}_drc.rpt \
    openroad -no_init -exit "$here/eco2_drc.tcl" > "$out/${layout}_drc.log" 2>&1 &
done
wait
grep -h "^eco2 drc" "$out/start_drc.log" "$out/final_drc.log"

python3 "$here/eco2_check.py" --start "$start" --final "$out/final.def" --platform "$PLATFORM_DIR" \
  --changes "$out/changes.txt" --drc "$out/start_drc.rpt" "$out/final_drc.rpt"

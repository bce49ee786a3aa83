#!/bin/sh
# eco2 route test on a synthetic edit of a routed database
# usage: eco2_route_test.sh DB START_DEF SPARE_GROUP OUT_DIR

set -e
db=$1
start=$2
group=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7_m7}
export ECO2_THREADS=${ECO2_THREADS:-4}
mkdir -p "$out/bad"

# Edit in odb, written as the patched DEF
ECO2_TEST_DB=$db ECO2_TEST_GROUP=$group ECO2_TEST_PATCHED_DEF=$out/patched.def \
  openroad -no_init -exit "$here/eco2_test_edit.tcl" > "$out/edit.log" 2>&1
grep "^eco2 test" "$out/edit.log"

# Route, splice and check
"$here/eco2_route.sh" "$start" "$out/patched.def" "$out"

# Router's rule check of both layouts, read back from the DEF
for layout in start final; do
  if [ $layout = start ]; then def=$start; else def=$out/final.def; fi
  ECO2_DRC_DEF=$def ECO2_DRC_REPORT=$out/$layout.drc.rpt \
    openroad -no_init -exit "$here/eco2_drc.tcl" > "$out/$layout.drc.log" 2>&1
  grep "^eco2 drc" "$out/$layout.drc.log"
done
python3 "$here/eco2_check.py" --start "$start" --final "$out/final.def" --platform "$PLATFORM_DIR" \
  --changes "$out/changes.txt" --drc "$out/start.drc.rpt" "$out/final.drc.rpt" > "$out/check.log"
tail -n 2 "$out/check.log"

# Lines that differ between the start and the final DEF
diff "$start" "$out/final.def" > "$out/start_final.diff" || true
echo "diff: $(grep -c '^<' "$out/start_final.diff") lines of the start replaced or removed," \
  "$(grep -c '^>' "$out/start_final.diff") lines in the final DEF new"

# Bad inputs: the check, or the change list, must fail on each
status=0
for case in moved-wire moved-cell open-tap short; do
  python3 "$here/eco2_route_bad.py" $case --final "$out/final.def" --patched "$out/patched.def" \
    --changes "$out/changes.txt" --platform "$PLATFORM_DIR" --out "$out/bad/$case.def"
  if python3 "$here/eco2_check.py" --start "$start" --final "$out/bad/$case.def" \
       --platform "$PLATFORM_DIR" > "$out/bad/$case.log" 2>&1; then
    echo "bad case $case: check passed, which it must not"
    status=1
  else
    grep "^FAIL" "$out/bad/$case.log" | head -n 3
  fi
done
python3 "$here/eco2_route_bad.py" cut-upper --final "$out/final.def" --patched "$out/patched.def" \
  --changes "$out/changes.txt" --platform "$PLATFORM_DIR" --out "$out/bad/cut-upper.def"
if python3 "$here/eco2_splice.py" changes --start "$start" --patched "$out/bad/cut-upper.def" \
     --platform "$PLATFORM_DIR" --out "$out/bad/cut-upper.changes" --held "$out/bad/cut-upper.held" \
     > "$out/bad/cut-upper.log" 2>&1; then
  echo "bad case cut-upper: change list accepted, which it must not"
  status=1
else
  cat "$out/bad/cut-upper.log"
fi
exit $status

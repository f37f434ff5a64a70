#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends on one count line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# FLOW THROUGH SCAN STITCHING
# Mostly one thread (synthesis), so it runs beside the function checks. The
# early sign-off reads the globally placed database and runs beside detailed
# placement and scan stitching; the floorplan check needs stitched chains.
flow_start=$SECONDS
make global_place > build/ci/flow_global_place.log 2>&1 &
flow_pid=$!

# FUNCTION
step signoff_function signoff run signoff/tulear_sfu.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step lane_check bash tests/lane/run_lane_check.sh
step lane_accuracy python3 model/accuracy.py 64

flow_step() {
  local name=$1
  local pid=$2
  echo "=== $name"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "ci: $name passed at $((SECONDS - flow_start)) s"
    return 0
  fi
  failed=$((failed + 1))
  failures="$failures $name"
  echo "ci: $name FAILED at $((SECONDS - flow_start)) s; last lines of build/ci/$name.log:"
  tail -n 25 "build/ci/$name.log"
  return 1
}

if flow_step flow_global_place $flow_pid; then
  make scan_stitch > build/ci/flow_scan_stitch.log 2>&1 &
  flow_pid=$!
  step signoff_early signoff run signoff/tulear_sfu.toml -j 8 --early build/tulear_sfu/3_1_global_place.odb --out build/signoff/ci_early
  flow_step flow_scan_stitch $flow_pid
else
  failed=$((failed + 2))
  failures="$failures signoff_early flow_scan_stitch"
  echo "ci: signoff_early and flow_scan_stitch not run: global placement failed"
fi
step floorplan_check make check CHECK_ODB=build/tulear_sfu/4_1_scan_stitch.odb

for log in build/ci/signoff_function.log build/ci/signoff_early.log; do
  [ -f "$log" ] && tail -n 3 "$log"
done

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

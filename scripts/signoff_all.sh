#!/usr/bin/env bash
# Whole sign-off of both levels, run from the repository root by `make signoff`
#
# The partition is built to GDS first, since the top reads its views and its
# sign-off report. A sign-off or project check that fails does
# not stop the later ones; a build that fails stops whatever needs it.

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
record=${SIGNOFF_RECORD:-}
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
    return 0
  fi
  failed=$((failed + 1))
  failures+=("$name")
  echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
  tail -n 25 "$log"
  return 1
}

# Runs a step's command that was started in the background: waits for it and
# shows its log
finish() {
  local job=$1 log=$2
  wait "$job"
  local status=$?
  cat "$log"
  return $status
}

# Partition to GDS and its views, then its sign-off while the top is built
# against those views. Only one sign-off runs at a time.
lane_built=0
top_built=0
if step build_lane_group make final && step views_lane_group make lane_group-views LANE_VIEW_STAGE=final; then
  lane_built=1
  make canceller-final LANE_VIEW_STAGE=final > "$out/build_canceller.run.log" 2>&1 &
  top_job=$!
  step signoff_lane_group signoff run signoff/lane_group.toml -j "$jobs" $record --out build/signoff/lane_group
  if step build_canceller finish "$top_job" "$out/build_canceller.run.log"; then
    step signoff_canceller signoff run signoff/canceller.toml -j "$jobs" $record --out build/signoff/canceller
    top_built=1
  fi
fi

# The project's own checks on the final layouts
if [ "$lane_built" -eq 1 ]; then
  step floorplan_lane_group make check-floorplan
fi
if [ "$top_built" -eq 1 ]; then
  step floorplan_canceller make check-top-floorplan TOP_FLOORPLAN_DEF=build/canceller/final/canceller.def
  step scan_flush make scan-flush
  step reset_four_state make reset-xcheck
  step reset_four_state_final make reset-xcheck-final
  step flat_timing make flat-timing
  step flat_timing_negative make flat-timing-negative
  step summed_drop make summed-drop
  step handoff make handoff
fi

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$top_built" -eq 1 ]

#!/usr/bin/env bash
# Whole sign-off of both levels and of the ECO'd top, run from the
# repository root by `make signoff`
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

# The first leak at setting 15 needs only the sources and several minutes of
# simulation, so it runs beside the builds
make bench-leak15 > "$out/bench_leak15.run.log" 2>&1 &
leak15_job=$!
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
  step handoff_1.0 make handoff-1.0
fi

# The first leak at setting 15, and the proofs for the top's surviving mutants
step bench_leak15 finish "$leak15_job" "$out/bench_leak15.run.log"
step proof_leak_counter make proof-leak-counter proof-leak-counter-negative
step equivalence_leak_counter make equivalence-leak-counter equivalence-leak-counter-negative
step proof_capture_wire make proof-capture-wire proof-capture-wire-negative proof-capture-wire-clocks capture-wire-bus

# Release 1.1: the error-count ECO on the released top, its own checks and
# its hand-off
eco_built=0
if [ "$top_built" -eq 1 ] && step build_eco1 make eco1; then
  eco_built=1
  step signoff_canceller_eco1 signoff run signoff/canceller_eco1.toml -j "$jobs" $record --out build/signoff/canceller_eco1
  step frozen_list_eco1 make eco1-frozen-check
  step bench_saturation_eco1 make eco1-bench-saturation
  step bench_leak15_eco1 make eco1-bench-leak15
  step floorplan_eco1 make check-top-floorplan TOP_FLOORPLAN_DEF=build/canceller_eco1/final/canceller.def \
    TOP_CHECK=build/canceller_eco1/check_top
  step scan_flush_eco1 make scan-flush SCAN_TOP_NETLIST=build/canceller_eco1/final/canceller.v \
    SCAN_TOP_STITCH_LOG=build/canceller_eco1/logs/scan_stitch.log SCAN_BUILD=build/canceller_eco1/scan
  step reset_four_state_eco1 make reset-xcheck reset-xcheck-final RESET_DESIGN=designs/canceller_eco1.json \
    RESET_BUILD=build/canceller_eco1/reset RESET_FINAL_TOP_NETLIST=build/signoff/canceller_eco1/layout/final.v
  step flat_timing_eco1 make flat-timing FLAT=build/flat_timing_eco1 FLAT_TOP_RUN=build/signoff/canceller_eco1
  step summed_drop_eco1 make summed-drop SUMMED_DROP_TOP_RUN=build/signoff/canceller_eco1 \
    SUMMED_DROP_DEF=build/canceller_eco1/final/canceller.def SUMMED_DROP_TOP_LIMITS=signoff/canceller_eco1.limits.toml
  step handoff_1.1 make handoff-1.1
  step handoff_partition_same make handoff-partition-same
fi

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$top_built" -eq 1 ] && [ "$eco_built" -eq 1 ]

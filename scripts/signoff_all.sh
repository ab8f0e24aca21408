#!/usr/bin/env bash
# Whole sign-off of every release, run from the repository root by
# `make signoff`
#
# Two chains run side by side: releases 1.0 and 1.1 (both levels, then the
# ECO'd top) and release 1.2, the 4.5 GBd grade (both levels, rebuilt from
# their RTL). In each chain the partition is built to GDS first, since the top
# reads its views and its sign-off report. A sign-off or project check that
# fails does not stop the later ones; a build that fails stops whatever needs
# it. Partition sign-offs may overlap each other, but a top's sign-off runs
# alone among sign-offs, for memory, with more threads. The grade's top takes
# its pins from the released top and is held to release 1.1's routed top
# ([frozen]), so its build waits for the released top's and its sign-off for
# the ECO's layout. The ECO's layout is built as soon as the released top is,
# beside that top's sign-off, so that the three top sign-offs follow each
# other without a gap.

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
top_jobs=${SIGNOFF_TOP_JOBS:-8}
record=${SIGNOFF_RECORD:-}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
signoff_lock=$out/signoff.lock
started=$SECONDS

# step NAME COMMAND...: runs a step and appends its result to the chain's
# result file ($results)
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    echo "passed $name" >> "$results"
    echo "signoff: $name passed in $((SECONDS - start)) s"
    return 0
  fi
  echo "failed $name" >> "$results"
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

# Sign-off runs: a partition's may share the machine with the other
# partition's, a top's runs alone
partition_signoff() {
  flock --shared "$signoff_lock" signoff run "$@" -j "$jobs" $record
}
top_signoff() {
  flock --exclusive "$signoff_lock" signoff run "$@" -j "$top_jobs" $record
}

# Sources that both chains read: the ECO's patched copy of the RTL and bench
results=$out/setup.results
step sources_eco1 make eco1-sources || { echo "signoff: no patched sources"; exit 1; }

# Releases 1.0 and 1.1
release_chain() {
  results=$out/release.results
  local lane_built=0 top_built=0 eco_built=0 eco_job=

  # The first leak at setting 15 needs only the sources and several minutes
  # of simulation, so it runs beside the builds
  make bench-leak15 > "$out/bench_leak15.run.log" 2>&1 &
  local leak15_job=$!
  if step build_lane_group make final && step views_lane_group make lane_group-views LANE_VIEW_STAGE=final; then
    lane_built=1
    make canceller-final LANE_VIEW_STAGE=final > "$out/build_canceller.run.log" 2>&1 &
    local top_job=$!
    step signoff_lane_group partition_signoff signoff/lane_group.toml --out build/signoff/lane_group
    if step build_canceller finish "$top_job" "$out/build_canceller.run.log"; then
      touch "$out/canceller.built"
      top_built=1
      # Release 1.1's layout: the error-count ECO on the released top
      ( if make eco1; then touch "$out/eco1.built"; else touch "$out/eco1.failed"; exit 1; fi ) \
        > "$out/build_eco1.run.log" 2>&1 &
      eco_job=$!
      step signoff_canceller top_signoff signoff/canceller.toml --out build/signoff/canceller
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

  # Release 1.1: the ECO'd top's sign-off, its own checks and its hand-off
  if [ "$top_built" -eq 1 ] && step build_eco1 finish "$eco_job" "$out/build_eco1.run.log"; then
    eco_built=1
    step signoff_canceller_eco1 top_signoff signoff/canceller_eco1.toml --out build/signoff/canceller_eco1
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
  [ "$top_built" -eq 1 ] || touch "$out/canceller.failed"
  [ "$eco_built" -eq 1 ] || [ -e "$out/eco1.failed" ] || touch "$out/eco1.failed"
  [ "$top_built" -eq 1 ] && [ "$eco_built" -eq 1 ] && echo built >> "$results"
}

# Release 1.2, the 4.5 GBd grade
grade_chain() {
  results=$out/grade.results
  local lane_built=0 top_built=0 signed=0
  if step build_lane_group_4g5 make GRADE=4g5 final && \
     step views_lane_group_4g5 make GRADE=4g5 lane_group-views LANE_VIEW_STAGE=final; then
    lane_built=1
    # The grade's top takes its pins from the released top's layout
    ( while [ ! -e "$out/canceller.built" ] && [ ! -e "$out/canceller.failed" ]; do sleep 30; done
      [ -e "$out/canceller.built" ] || { echo "the released top was not built"; exit 1; }
      make GRADE=4g5 canceller-final LANE_VIEW_STAGE=final ) > "$out/build_canceller_4g5.run.log" 2>&1 &
    local top_job=$!
    step signoff_lane_group_4g5 partition_signoff signoff/lane_group_4g5.toml --out build/signoff/lane_group_4g5
    step floorplan_lane_group_4g5 make grade-floorplan
    step floorplan_lane_group_4g5_negative make grade-floorplan-negative
    if step build_canceller_4g5 finish "$top_job" "$out/build_canceller_4g5.run.log"; then
      top_built=1
      step floorplan_canceller_4g5 make grade-top-floorplan
      step scan_flush_4g5 make grade-scan-flush
      step bench_leak15_4g5 make grade-bench-leak15
      step bench_saturation_4g5 make grade-bench-saturation
      # The frozen pins and outline are release 1.1's
      while [ ! -e "$out/eco1.built" ] && [ ! -e "$out/eco1.failed" ]; do sleep 30; done
      if [ -e "$out/eco1.built" ]; then
        step signoff_canceller_4g5 top_signoff signoff/canceller_4g5.toml \
          --out build/signoff/canceller_4g5 && signed=1
        step clock_flavours_4g5 make grade-clock-flavours grade-clock-flavours-negative
      else
        echo "failed signoff_canceller_4g5 (release 1.1's top was not built)" >> "$results"
      fi
    fi
  fi
  if [ "$top_built" -eq 1 ] && [ -e build/signoff/canceller_4g5/report.json ]; then
    step reset_four_state_4g5 make grade-reset-xcheck
    step flat_timing_4g5 make grade-flat-timing
    step flat_timing_4g5_negative make grade-flat-timing-negative
    step summed_drop_4g5 make grade-summed-drop
    step handoff_1.2 make handoff-1.2
  fi
  [ "$top_built" -eq 1 ] && [ "$signed" -eq 1 ] && echo built >> "$results"
}

release_chain > "$out/release.log" 2>&1 &
release_job=$!
grade_chain > "$out/grade.log" 2>&1 &
grade_job=$!
wait "$release_job" "$grade_job"

cat "$out/release.log" "$out/grade.log" | grep -E '^signoff: .* (passed|FAILED) in'
passed=$(cat "$out"/*.results | grep -c '^passed')
failed=$(cat "$out"/*.results | grep -c '^failed')
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: $(grep '^failed' "$out"/*.results | cut -d' ' -f2- | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] && grep -q '^built' "$out/release.results" && grep -q '^built' "$out/grade.results"

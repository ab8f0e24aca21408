#!/usr/bin/env bash
# Whole sign-off of both speed grades, run from the repository root by
# `make signoff`
#
# Two chains run side by side: the 4.25 GBd levels and the 4.5 GBd levels.
# In each chain the partition is built to GDS first, since the top reads its
# views and its sign-off report. A sign-off or project check that fails does
# not stop the later ones; a build that fails stops whatever needs it.
# Partition sign-offs may overlap each other, but a top's sign-off runs alone
# among sign-offs, for memory, with more threads. The 4.5 GBd top is held to
# the 4.25 GBd top's pins and outline ([frozen]), so its sign-off waits for
# that top's layout.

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

# The 4.25 GBd levels
base_chain() {
  results=$out/base.results
  local lane_built=0 top_built=0 signed=0

  # The bench's long runs need only the sources and several minutes of
  # simulation, so they run beside the builds
  make bench-long > "$out/bench_long.run.log" 2>&1 &
  local bench_job=$!
  if step build_lane_group make final && step views_lane_group make lane_group-views LANE_VIEW_STAGE=final; then
    lane_built=1
    make canceller-final LANE_VIEW_STAGE=final > "$out/build_canceller.run.log" 2>&1 &
    local top_job=$!
    step signoff_lane_group partition_signoff signoff/lane_group.toml --out build/signoff/lane_group
    if step build_canceller finish "$top_job" "$out/build_canceller.run.log"; then
      touch "$out/canceller.built"
      top_built=1
      step signoff_canceller top_signoff signoff/canceller.toml --out build/signoff/canceller && signed=1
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
  [ "$top_built" -eq 1 ] || touch "$out/canceller.failed"

  # The model's clean-channel and repeated-word rules, and the proofs for the
  # top's surviving mutants
  step clean_channel_model make -f tests/xcheck/xcheck.mk clean-channel-model
  step repeated_words_model make -f tests/xcheck/xcheck.mk repeated-words-model repeated-words-model-negative
  for taps in 4 5 6; do
    step xcheck_dense_taps_$taps make -f tests/xcheck/xcheck.mk xcheck-dense-taps XCHECK_DENSE_TAPS=$taps
  done
  step proof_leak_counter make proof-leak-counter proof-leak-counter-negative
  step equivalence_leak_counter make equivalence-leak-counter equivalence-leak-counter-negative
  step proof_capture_wire make proof-capture-wire proof-capture-wire-negative proof-capture-wire-clocks capture-wire-bus
  step mutant_row_pointer make mutant-row-pointer
  step mutant_row_pointer_no_reset make mutant-row-pointer-no-reset
  step bench_long finish "$bench_job" "$out/bench_long.run.log"
  [ "$top_built" -eq 1 ] && [ "$signed" -eq 1 ] && echo built >> "$results"
}

# The 4.5 GBd levels
grade_chain() {
  results=$out/grade.results
  local lane_built=0 top_built=0 signed=0
  if step build_lane_group_4g5 make GRADE=4g5 final && \
     step views_lane_group_4g5 make GRADE=4g5 lane_group-views LANE_VIEW_STAGE=final; then
    lane_built=1
    make GRADE=4g5 canceller-final LANE_VIEW_STAGE=final > "$out/build_canceller_4g5.run.log" 2>&1 &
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
      # The frozen pins and outline are the 4.25 GBd top's
      while [ ! -e "$out/canceller.built" ] && [ ! -e "$out/canceller.failed" ]; do sleep 30; done
      if [ -e "$out/canceller.built" ]; then
        step signoff_canceller_4g5 top_signoff signoff/canceller_4g5.toml \
          --out build/signoff/canceller_4g5 && signed=1
        step clock_flavours_4g5 make grade-clock-flavours grade-clock-flavours-negative
      else
        echo "failed signoff_canceller_4g5 (the 4.25 GBd top was not built)" >> "$results"
      fi
    fi
  fi
  if [ "$top_built" -eq 1 ] && [ -e build/signoff/canceller_4g5/report.json ]; then
    step reset_four_state_4g5 make grade-reset-xcheck
    step flat_timing_4g5 make grade-flat-timing
    step flat_timing_4g5_negative make grade-flat-timing-negative
    step summed_drop_4g5 make grade-summed-drop
    step handoff_4g5 make handoff-4g5
  fi
  [ "$top_built" -eq 1 ] && [ "$signed" -eq 1 ] && echo built >> "$results"
}

base_chain > "$out/base.log" 2>&1 &
base_job=$!
grade_chain > "$out/grade.log" 2>&1 &
grade_job=$!
wait "$base_job" "$grade_job"

cat "$out/base.log" "$out/grade.log" | grep -E '^signoff: .* (passed|FAILED) in'
passed=$(cat "$out"/*.results | grep -c '^passed')
failed=$(cat "$out"/*.results | grep -c '^failed')
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: $(grep '^failed' "$out"/*.results | cut -d' ' -f2- | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] && grep -q '^built' "$out/base.results" && grep -q '^built' "$out/grade.results"

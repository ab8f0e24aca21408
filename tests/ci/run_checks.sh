#!/usr/bin/env bash
# CI checks, run from the repository root by `make ci`
#
# Every step runs even when an earlier one fails, so that one landing shows
# all that is broken. The last line counts the steps.

set -u
cd "$(dirname "$0")/../.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
}

# functional sign-off items and coverage of both levels, in the background
# while the other steps run
functional() {
  local level=$1 items=${2:-lock,design,bench,coverage,mutants}
  signoff run "signoff/$level.toml" --only "$items" --out "$out/signoff_$level" \
    > "$out/functional_$level.log" 2>&1
}
functional lane_group &
lane_group_job=$!
functional canceller &
canceller_job=$!

# the bench's long runs take several minutes of simulation, so they go on in
# the background, and the first leak at setting 15 on the faulty copy beside
# them; their logs are named apart from the steps' own, which the waits write
make bench-long > "$out/bench_long.run.log" 2>&1 &
bench_long_job=$!
make bench-leak15-fault > "$out/bench_leak15_fault.run.log" 2>&1 &
leak15_fault_job=$!

# the 4.5 GBd grade: the same RTL and bench at 0.888 ns, so coverage and
# mutants run once, at 4.25 GBd
functional lane_group_4g5 lock,design,bench &
lane_group_4g5_job=$!
functional canceller_4g5 lock,design,bench &
canceller_4g5_job=$!

# bit-true cross-check of the partition against the reference model, and the
# model's clean-channel and repeated-word rules
step xcheck make -f tests/xcheck/xcheck.mk xcheck
step clean_channel_model make -f tests/xcheck/xcheck.mk clean-channel-model
step repeated_words_model make -f tests/xcheck/xcheck.mk repeated-words-model
step repeated_words_model_negative make -f tests/xcheck/xcheck.mk repeated-words-model-negative
for taps in 4 5 6; do
  step xcheck_dense_taps_$taps make -f tests/xcheck/xcheck.mk xcheck-dense-taps XCHECK_DENSE_TAPS=$taps
done

# partition flow through global placement, its equivalence and floorplan targets
step flow_lane_group make ci-flow
step flow_lane_group_negative make ci-flow-negative
step equivalence_lane_group make equivalence-lane_group
step floorplan_lane_group make check-floorplan
step floorplan_negative make check-floorplan-negative

# constraints and taps of both levels before routing
step early_lane_group signoff run signoff/lane_group.toml --early build/lane_group/global.def --out "$out/early_lane_group"
step views_lane_group make lane_group-views LANE_VIEW_STAGE=global
step synth_canceller make canceller-synth LANE_VIEW_STAGE=global
step early_canceller signoff run signoff/canceller.toml --early build/canceller/synth/canceller.v --out "$out/early_canceller"

# top placement against those views, and its floorplan and scan targets
step place_canceller make canceller-place LANE_VIEW_STAGE=global
step floorplan_canceller make check-top-floorplan
step floorplan_canceller_negative make check-top-floorplan-negative

# the grade's partition through global placement, its floorplan targets with
# the released core, and both grade levels before routing
step flow_lane_group_4g5 make GRADE=4g5 ci-flow
step floorplan_lane_group_4g5_negative make grade-floorplan-negative
step early_lane_group_4g5 signoff run signoff/lane_group_4g5.toml --early build/lane_group_4g5/global.def \
  --out "$out/early_lane_group_4g5"
step views_lane_group_4g5 make GRADE=4g5 lane_group-views LANE_VIEW_STAGE=global
step synth_canceller_4g5 make GRADE=4g5 canceller-synth LANE_VIEW_STAGE=global
step early_canceller_4g5 signoff run signoff/canceller_4g5.toml --early build/canceller_4g5/synth/canceller.v \
  --out "$out/early_canceller_4g5"

# four-state reset of the whole design from all X, and its fault cases
step reset_four_state make reset-xcheck
step reset_four_state_negative make reset-xcheck-negative

# proofs for the top's surviving mutants, and their negative cases
step proof_leak_counter make proof-leak-counter
step proof_leak_counter_negative make proof-leak-counter-negative
step equivalence_leak_counter make equivalence-leak-counter
step equivalence_leak_counter_negative make equivalence-leak-counter-negative
step proof_capture_wire make proof-capture-wire
step proof_capture_wire_negative make proof-capture-wire-negative
step proof_capture_wire_clocks make proof-capture-wire-clocks
step capture_wire_bus make capture-wire-bus
step mutant_row_pointer make mutant-row-pointer
step mutant_row_pointer_no_reset make mutant-row-pointer-no-reset

step bench_long wait "$bench_long_job"
grep -E '^(bench:|passed|failed|[0-9]+ passed)' "$out/bench_long.run.log"
step bench_leak15_fault wait "$leak15_fault_job"
tail -n 2 "$out/bench_leak15_fault.run.log"

step signoff_lane_group wait "$lane_group_job"
tail -n 20 "$out/functional_lane_group.log"
step signoff_canceller wait "$canceller_job"
tail -n 20 "$out/functional_canceller.log"
step signoff_lane_group_4g5 wait "$lane_group_4g5_job"
tail -n 20 "$out/functional_lane_group_4g5.log"
step signoff_canceller_4g5 wait "$canceller_4g5_job"
tail -n 20 "$out/functional_canceller_4g5.log"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

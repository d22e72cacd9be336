#!/usr/bin/env bash
set -euo pipefail
CHECK=reset_sync
ROOT=$(cd "$(dirname "$0")/.." && pwd)
source "$ROOT/scripts/sim_common.sh"

# Directed tests of the 1.634 GHz grade's synchronizer pairs (finding K1):
# the logic's and the clock gates' copies of the core reset and of the ring
# request, resolved one edge apart. Every test runs on the patched grade
# source and prints one line; the check fails if any test fails.
(($# == 2)) || fail "usage: reset_sync.sh GRADE_SOURCE WORK_DIR"
src=$(realpath -m "$1")
work=$(realpath -m "$2")
bench=$ROOT/grade_1634/tb/detpost_reset_sync_tb.sv
seconds=${RESET_SYNC_TIMEOUT:-300}
tests=${RESET_SYNC_TESTS:-}
if [[ -z $tests ]]; then
  tests="reset_idle_lag_logic reset_idle_lag_gate reset_idle_narrow_logic reset_idle_narrow_gate
    reset_output_lag_logic reset_output_lag_gate reset_output_narrow_logic reset_output_narrow_gate
    reset_ingress_narrow_logic reset_ingress_narrow_gate
    ring_idle_lag_sync ring_idle_lag_gate ring_idle_narrow_sync ring_idle_narrow_gate
    short_pulse_logic_only short_pulse_gate_only"
fi

need_simulator
need_file "$src/rtl/detpost_pkg.sv" "grade RTL package (make grade-source)"
need_file "$src/rtl/detpost.sv" "grade RTL top"
need_file "$src/tb/detpost_ref_pkg.sv" "reference model"
need_file "$src/tb/detpost_stim_pkg.sv" "stimulus package"
need_file "$bench" "bench"
mkdir -p "$work"

# FILES
# The grade's own copies of the RTL, the cell and macro models and the
# bench packages, read where make grade-source wrote them.
{
  echo "$src/rtl/detpost_pkg.sv"
  ls "$src"/rtl/*.sv | grep -v '/detpost_pkg\.sv$'
  ls "$src"/tb/models/*.sv
  echo "$src/tb/detpost_ref_pkg.sv"
  echo "$src/tb/detpost_stim_pkg.sv"
  echo "$bench"
} >"$work/files.f"

# RUNS
failed=()
count=0
for test in $tests; do
  count=$((count + 1))
  log=$work/$test.log
  status=0
  # a subshell, so that a timeout fails this test and not the loop
  (sim_run "$work/files.f" detpost_reset_sync_tb 1 "$log" "$seconds" ${SIM_THREAD_OPTIONS:-} \
    +test="$test" ${RESET_SYNC_PLUSARGS:-}) >"$log.run" 2>&1 || status=$?
  verdict=$(grep -E "^RESET_SYNC (PASS|FAIL) $test\b" "$log" 2>/dev/null | tail -1 || true)
  if [[ $verdict == "RESET_SYNC PASS $test" && $status -eq 0 ]]; then
    echo "$CHECK: PASS $test"
  else
    first=$(grep -m 1 -E '^reset_sync: FAIL' "$log" 2>/dev/null | sed 's/^reset_sync: FAIL //' || true)
    [[ -n $first ]] || first=$(tail -1 "$log.run" 2>/dev/null || true)
    echo "$CHECK: FAIL $test (${verdict#RESET_SYNC FAIL $test }${verdict:+; }exit $status; first: ${first:-no verdict}; log $log)"
    failed+=("$test")
  fi
done

if ((${#failed[@]} > 0)); then
  echo "$CHECK: FAIL ${#failed[@]} of $count tests: ${failed[*]}"
  exit 1
fi
echo "$CHECK: PASS $count tests"

#!/usr/bin/env bash
set -euo pipefail
CHECK=survivor_probe
ROOT=$(cd "$(dirname "$0")/.." && pwd)
source "$ROOT/scripts/sim_common.sh"

# The three survivors of the 1.634 GHz grade's mutant check, watched by
# probes bound into the grade's RTL during the main bench's runs. Each run
# prints one verdict line a probe, and the check fails if any probe fails,
# was not exercised or gave no verdict, or if the bench itself fails.
(($# == 2)) || fail "usage: survivor_probe.sh GRADE_SOURCE WORK_DIR"
src=$(realpath -m "$1")
work=$(realpath -m "$2")
probe=$ROOT/grade_1634/tb/detpost_survivor_probe.sv
seconds=${SURVIVOR_PROBE_TIMEOUT:-300}
probes="sorter_slot15 divider_busy_read store_read_write"

need_simulator
need_command python3
need_file "$src/design.json" "grade design file (make grade-source)"
need_file "$src/rtl/detpost_pkg.sv" "grade RTL package"
need_file "$src/tb/detpost_tb.sv" "main bench"
need_file "$probe" "probes"
mkdir -p "$work"

# FILES
{
  echo "$src/rtl/detpost_pkg.sv"
  ls "$src"/rtl/*.sv | grep -v '/detpost_pkg\.sv$'
  ls "$src"/tb/models/*.sv
  echo "$src/tb/detpost_ref_pkg.sv"
  echo "$src/tb/detpost_stim_pkg.sv"
  echo "$src/tb/detpost_tb.sv"
  echo "$probe"
} >"$work/files.f"

# RUNS
# The main bench's runs as the design file lists them, then the two runs of
# nms_any_class that the grade's design file leaves out. A relative cases
# folder is taken from the checkout. SURVIVOR_PROBE_TESTS keeps only the
# runs of the tests named, and SURVIVOR_PROBE_PLUSARGS is added to every run
# (+max_errors=N lets a bad input run on past the bench's own failures).
python3 - "$src/design.json" "$ROOT" "${SURVIVOR_PROBE_TESTS:-}" >"$work/runs.txt" <<'EOF'
import json
import os
import sys

design, root, keep = sys.argv[1], sys.argv[2], sys.argv[3].split()
runs = list(json.load(open(design))["bench"]["plusargs"])
for extra in ("+test=any_class", "+test=any_class_ring"):
    if extra not in runs:
        runs.append(extra)
for run in runs:
    words = []
    for word in run.split():
        if word.startswith("+cases_dir=") and not os.path.isabs(word[11:]):
            word = "+cases_dir=" + os.path.join(root, word[11:])
        words.append(word)
    test = next((word[6:] for word in words if word.startswith("+test=")), "workload")
    name = "_".join([test] + [word[1:].replace("=", "") for word in words
                              if not word.startswith(("+test=", "+cases_dir="))])
    if not keep or test in keep:
        print(name, " ".join(words))
EOF
[[ -s $work/runs.txt ]] || fail "no runs selected"

failed=0
count=0
while read -r name args; do
  count=$((count + 1))
  read -r -a plusargs <<<"$args"
  log=$work/$name.log
  status=0
  (cd "$work" && sim_run "$work/files.f" detpost_tb 1 "$log" "$seconds" ${SIM_THREAD_OPTIONS:-} "${plusargs[@]}" \
    ${SURVIVOR_PROBE_PLUSARGS:-}) \
    </dev/null >"$log.run" 2>&1 || status=$?
  if grep -q '^BENCH PASS' "$log" 2>/dev/null && ((status == 0)); then
    echo "$CHECK: bench PASS ${plusargs[*]}"
  else
    echo "$CHECK: bench FAIL ${plusargs[*]} (exit $status; log $log)"
    failed=$((failed + 1))
  fi
  for probe_name in $probes; do
    verdict=$(grep -E "^SURVIVOR_PROBE (PASS|FAIL) $probe_name " "$log" 2>/dev/null | tail -1 || true)
    if [[ -z $verdict ]]; then
      echo "SURVIVOR_PROBE FAIL $probe_name no verdict (log $log)"
      failed=$((failed + 1))
    else
      echo "$verdict"
      [[ $verdict == "SURVIVOR_PROBE PASS "* ]] || failed=$((failed + 1))
    fi
  done
done <"$work/runs.txt"

if ((failed > 0)); then
  echo "$CHECK: FAIL $failed of $((count * 4)) verdicts (bench and probes) in $count runs"
  exit 1
fi
echo "$CHECK: PASS $count runs, $((count * 3)) probe verdicts"

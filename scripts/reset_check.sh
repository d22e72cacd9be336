#!/usr/bin/env bash
set -euo pipefail
CHECK=reset_check
ROOT=$(cd "$(dirname "$0")/.." && pwd)
source "$ROOT/scripts/sim_common.sh"

(($# == 1 || $# == 2)) || fail "usage: reset_check.sh WORK_DIR [NETLIST]"
work=$(realpath -m "$1")
netlist=${2:+$(realpath -m "$2")}
rtl=${RTL_DIR:-$ROOT/rtl}
seeds=${RESET_SEEDS:-1 2}
seconds=${RESET_TIMEOUT:-1200}

need_simulator
mkdir -p "$work"

# FILES
if [[ -z $netlist ]]; then
  label=rtl
  need_file "$rtl/detpost_pkg.sv" "RTL package"
  need_file "$rtl/detpost.sv" "RTL top"
  {
    echo "$rtl/detpost_pkg.sv"
    ls "$rtl"/*.sv | grep -v '/detpost_pkg\.sv$'
    ls "$ROOT"/tb/models/*.sv
    echo "$ROOT/scripts/reset_check.sv"
  } >"$work/files.f"
  options=
else
  label=netlist
  need_file "$netlist" "netlist"
  build_cell_models "$work/cells.v"
  {
    echo "$work/cells.v"
    macro_models
    echo "$netlist"
    echo "$ROOT/scripts/reset_check.sv"
  } >"$work/files.f"
  options=$SIM_NETLIST_OPTIONS
fi

# RUNS
for seed in $seeds; do
  log=$work/sim_seed$seed.log
  status=0
  sim_run "$work/files.f" reset_check_tb "$seed" "$log" "$seconds" $options || status=$?
  grep '^reset_check:' "$log" || true
  # Errors of the design's own assertions count too.
  grep -v 'reset check failed' "$log" | grep -B1 -A1 -m 5 -E '^(ERROR|Error)' || true
  verdict=$(grep -E '^RESET (PASS|FAIL)' "$log" | tail -1 || true)
  if [[ -z $verdict ]]; then
    tail -20 "$log"
    fail "$label seed $seed: the simulation ended without a verdict (exit $status, log $log)"
  fi
  [[ $verdict == "RESET PASS" && $status -eq 0 ]] || fail "$label seed $seed: $verdict (exit $status, log $log)"
  echo "$CHECK: $label seed $seed passed"
done
echo "$CHECK: PASS $label, seeds $seeds"

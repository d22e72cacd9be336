#!/usr/bin/env bash
set -euo pipefail
CHECK=scan_shift
ROOT=$(cd "$(dirname "$0")/.." && pwd)
source "$ROOT/scripts/sim_common.sh"

(($# == 4)) || fail "usage: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR CHAIN_LISTING"
netlist=$(realpath -m "$1")
report=$(realpath -m "$2")
work=$(realpath -m "$3")
listing=$(realpath -m "$4")
chains=${SCAN_CHAINS:-16}
seconds=${SCAN_TIMEOUT:-1800}

need_simulator
need_command python3
need_file "$netlist" "stitched netlist"
need_file "$report" "chain report"
need_file "$listing" "chain listing"
mkdir -p "$work"

# INPUTS
python3 "$ROOT/scripts/scan_chains.py" "$report" "$work/scan_chains_pkg.sv" --chains "$chains" \
  --listing "$listing" --flops "$work/scan_flops.sv" || fail "chain report not usable"
build_cell_models "$work/cells.v"
{
  echo "$work/cells.v"
  macro_models
  echo "$netlist"
  echo "$work/scan_chains_pkg.sv"
  echo "$work/scan_flops.sv"
  echo "$ROOT/scripts/scan_shift_tb.sv"
} >"$work/files.f"

# SHIFT
status=0
sim_run "$work/files.f" scan_shift_tb 1 "$work/sim.log" "$seconds" $SIM_NETLIST_OPTIONS || status=$?
grep '^scan_shift:' "$work/sim.log" || true
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the simulation ended without a verdict (exit $status, log $work/sim.log)"
[[ $verdict == "SCAN PASS"* && $status -eq 0 ]] || fail "$verdict (exit $status, log $work/sim.log)"
echo "$CHECK: PASS $verdict"

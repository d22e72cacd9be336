#!/usr/bin/env bash
set -euo pipefail
CHECK=idle_power
ROOT=$(cd "$(dirname "$0")/.." && pwd)
source "$ROOT/scripts/sim_common.sh"

(($# == 2)) || fail "usage: idle_power.sh NETLIST WORK_DIR"
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
sdc=$(realpath -m "${POWER_SDC:-$ROOT/constraints/detpost_func.sdc}")
spef=${POWER_SPEF:+$(realpath -m "$POWER_SPEF")}
limit_pct=${IDLE_LIMIT_PCT:-15}
period_ns=${POWER_PERIOD_NS:-0.673}
seconds=${POWER_TIMEOUT:-3600}

need_simulator
need_command python3
need_command sta
need_file "$netlist" "netlist"
need_file "$sdc" "constraints"
[[ -z $spef ]] || need_file "$spef" "parasitics"
for bench in detpost_ref_pkg.sv detpost_stim_pkg.sv detpost_tb.sv; do
  need_file "$ROOT/tb/$bench" "testbench file"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the kit's Liberty files cannot be found"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"

# LIBERTY
# Typical corner, every flavour, and the memories' own views.
libs=()
for flavour in LVT SLVT RVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    matches=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*)
    [[ -f ${matches[0]} ]] || fail "missing Liberty file for $group $flavour at TT in $lib_dir"
    libs+=("${matches[0]}")
  done
done
for memory in fakeram7_256x256 fakeram_256x128 fakeram7_64x256; do
  need_file "$lib_dir/$memory.lib" "memory Liberty file"
  libs+=("$lib_dir/$memory.lib")
done

# MODELS
# Cell models from the Liberty functions carry no internal nets, which keeps
# the dump to the netlist's nets and cell pins.
python3 "$ROOT/scripts/liberty_models.py" "$work/cells.v" "${libs[@]:0:15}" >/dev/null ||
  fail "could not build the cell models"
{
  echo "$work/cells.v"
  macro_models
  echo "$netlist"
  echo "$ROOT/tb/detpost_ref_pkg.sv"
  echo "$ROOT/tb/detpost_stim_pkg.sv"
  echo "$ROOT/tb/detpost_tb.sv"
  echo "$ROOT/scripts/power_dump.sv"
} >"$work/files.f"

# WORKLOAD
# The bench reads its data relative to the project's root. POWER_REUSE=1
# analyses the dump and log that an earlier run left in WORK_DIR again.
vcd=$work/power.vcd
log=$work/sim.log
if [[ ${POWER_REUSE:-0} == 1 ]]; then
  need_file "$vcd" "earlier dump"
  need_file "$log" "earlier simulation log"
else
  status=0
  (cd "$ROOT" && sim_run "$work/files.f" power_dump 1 "$log" "$seconds" $SIM_NETLIST_OPTIONS \
    +test=workload +period_ns=$period_ns +vcd=$vcd) || status=$?
  ((status == 0)) || fail "the simulator exited with $status (log $log)"
fi
grep -E '^(FIGURE|BENCH)' "$log" || true
grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" ||
  fail "the workload did not pass on the netlist (log $log)"

figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$log" | tail -1)
  [[ $value =~ ^[0-9]+$ ]] || fail "no FIGURE $1 in $log"
  echo "$value"
}
busy_start_ps=$(figure busy_start_ps)
busy_end_ps=$(($(figure busy_end_ns) * 1000))
idle_end_ps=$(($(figure idle_end_ns) * 1000))

# WINDOWS
python3 "$ROOT/scripts/vcd_windows.py" "$vcd" "$work/windows" \
  --window "busy:$busy_start_ps:$busy_end_ps" --window "idle:$busy_end_ps:$idle_end_ps" ||
  fail "could not split the VCD"
[[ ${POWER_KEEP_VCD:-0} == 1 || ${POWER_REUSE:-0} == 1 ]] || rm -f "$vcd"

# POWER
# With POWER_SPEF the wires of the routed netlist are read too, and at least
# POWER_MIN_SPEF_PCT of its driven nets must find their parasitics.
report=$work/power.log
status=0
POWER_NETLIST=$netlist POWER_TOP=detpost POWER_SDC=$sdc POWER_LIBS="${libs[*]}" \
  POWER_SCOPE=power_dump/bench/dut POWER_MIN_ANNOTATED_PCT=${POWER_MIN_ANNOTATED_PCT:-95} \
  POWER_SPEF=$spef POWER_MIN_SPEF_PCT=${POWER_MIN_SPEF_PCT:-99} \
  POWER_WINDOWS="busy $work/windows/busy.vcd idle $work/windows/idle.vcd" \
  timeout "$seconds" sta -no_init -exit "$ROOT/scripts/window_power.tcl" >"$report" 2>&1 || status=$?
grep '^window_power:' "$report" || true
((status == 0)) || fail "power analysis failed with exit $status (log $report)"
busy_w=$(awk '$1 == "WINDOW" && $2 == "busy" { print $3 }' "$report")
idle_w=$(awk '$1 == "WINDOW" && $2 == "idle" { print $3 }' "$report")
[[ -n $busy_w && -n $idle_w ]] || fail "no power figures in $report"

# RATIO
python3 - "$busy_w" "$idle_w" "$limit_pct" "$busy_start_ps" "$busy_end_ps" "$idle_end_ps" "${spef:-none}" <<'EOF' || exit 1
import sys
busy, idle, limit = (float(value) for value in sys.argv[1:4])
start, busy_end, idle_end = (int(value) for value in sys.argv[4:7])
print(f"idle_power: wire parasitics {sys.argv[7]}")
if busy <= 0:
    print("idle_power: FAIL full-load standard-cell power is not positive")
    sys.exit(1)
ratio = 100.0 * idle / busy
print(f"idle_power: full load {busy * 1e3:.3f} mW ({start / 1e3:.1f} to {busy_end / 1e3:.1f} ns)")
print(f"idle_power: idle      {idle * 1e3:.3f} mW ({busy_end / 1e3:.1f} to {idle_end / 1e3:.1f} ns)")
if ratio > limit:
    print(f"idle_power: FAIL idle is {ratio:.1f}% of full load, above {limit:g}%")
    sys.exit(1)
print(f"idle_power: PASS idle is {ratio:.1f}% of full load (limit {limit:g}%)")
EOF

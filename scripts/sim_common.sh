fail() {
  echo "$CHECK: FAIL $*"
  exit 1
}

need_file() {
  [[ -f $1 ]] || fail "missing $2: $1"
}

need_command() {
  command -v "$1" >/dev/null 2>&1 || fail "missing tool: $1"
}

# SIMULATOR COMMAND
# tools/sim.mk gives the command line with {files}, {top} and {seed} fields.
need_simulator() {
  [[ -n ${SIM_COMMAND:-} ]] || fail "SIM_COMMAND is not set (run through make, which reads tools/sim.mk)"
  need_command "${SIM_COMMAND%% *}"
  need_command timeout
}

# sim_run FILELIST TOP SEED LOG SECONDS [EXTRA OPTIONS]
sim_run() {
  local files=$1 top=$2 seed=$3 log=$4 seconds=$5
  shift 5
  local line=${SIM_COMMAND//\{files\}/$files}
  line=${line//\{top\}/$top}
  line=${line//\{seed\}/$seed}
  local -a command
  read -ra command <<<"$line $*"
  echo "${command[*]}" >"$log.cmd"
  local status=0
  timeout "$seconds" "${command[@]}" >"$log" 2>&1 || status=$?
  if ((status == 124)); then
    fail "simulation timed out after $seconds s (log $log)"
  fi
  return $status
}

# MODELS
# Cell models for every flavour come from the kit's RVT files, and the macro
# models from tb/models. Kit cells that tb/models also defines are left out.
macro_models() {
  local model
  for model in "$ROOT"/tb/models/*.sv; do
    grep -qE '^\s*module\s+\w+_ASAP7_75t_(R|L|SL)\b' "$model" || echo "$model"
  done
}

build_cell_models() {
  local output=$1
  need_command python3
  [[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
  python3 "$ROOT/scripts/cell_models.py" "$output" >/dev/null || fail "could not build the cell models"
}

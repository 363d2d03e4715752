#!/bin/bash
# Build the top-level bench (tb/omuran_prs_tb.sv) with Verilator and run one of its runs.
# Usage: tests/run_top_bench.sh NAME [extra plusargs...]
#   NAME: workload latency config conflict stalls reset order errors random1 random2 writes mix,
#   or all
# Environment: RTL_DIR (default rtl), PERIOD_NS (default 1.0), BUILD (default build/tb/top),
#   REBUILD=1 to force a build, JOBS (Verilator build jobs, default 0: all cores).
# Builds into build/tb/top/ (outside the repository's sources). A run passes when its last line,
# Verilator's own "- " lines aside, is BENCH PASS.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
name=${1:?usage: tests/run_top_bench.sh NAME [plusargs...]}
shift
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD:-$root/build/tb/top}
period=${PERIOD_NS:-1.0}
jobs=${JOBS:-0}
mkdir -p "$work"

# Runs and their plusargs
declare -A runs=(
  [workload]="+test=workload +seed=1"
  [latency]="+test=latency +seed=2"
  [config]="+test=config +seed=3"
  [conflict]="+test=conflict +seed=4"
  [stalls]="+test=stalls +seed=5"
  [reset]="+test=reset +seed=6"
  [order]="+test=order +seed=7"
  [errors]="+test=errors +seed=8"
  [random1]="+test=random +seed=11"
  [random2]="+test=random +seed=12"
  [writes]="+test=writes +seed=13 +write_reset_edge=4"
  [mix]="+test=mix +seed=14"
)
order="workload latency config conflict stalls reset order errors random1 random2 writes mix"

# Sources: packages first, then units, SRAM models, the kit's clock-gate cell, model, bench
sources=()
for package in "$rtl"/*_pkg.sv; do
  sources+=("$package")
done
for unit in "$rtl"/*.sv; do
  case "$unit" in
    *_pkg.sv) ;;
    *) sources+=("$unit") ;;
  esac
done
sources+=("$root/sim/fakeram7_64x256.sv" "$root/sim/fakeram_256x64.sv")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "run_top_bench: no ICG cell model at $cells (set FLOW_HOME)"
  echo "BENCH FAIL (build)"
  exit 1
fi
sources+=("$cells")
sources+=("$root/model/prs_model_pkg.sv" "$root/tb/omuran_prs_tb.sv")

# The kit's cell file is not lint-clean: waive its warnings only
cat > "$work/cells.vlt" <<EOF
\`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
EOF

# Build when a source is newer than the binary
binary=$work/obj/omuran_prs_tb
stale=${REBUILD:-0}
if [ ! -x "$binary" ]; then
  stale=1
else
  for source in "${sources[@]}"; do
    if [ "$source" -nt "$binary" ]; then
      stale=1
    fi
  done
fi
if [ "$stale" = 1 ]; then
  start=$(date +%s)
  if ! verilator --binary --timing --assert --top-module omuran_prs_tb -j "$jobs" --timescale 1ns/1ps \
      -Mdir "$work/obj" -o omuran_prs_tb "$work/cells.vlt" "${sources[@]}" \
      > "$work/build.log" 2>&1; then
    grep -E "^%(Error|Warning)" "$work/build.log" | head -40
    echo "BENCH FAIL (build)"
    exit 1
  fi
  echo "run_top_bench: built in $(( $(date +%s) - start )) s"
fi

# One run, or all of them
run_one() {
  local run=$1
  shift
  local args=${runs[$run]:?unknown run $run}
  local log=$work/$run.log
  local start end
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$binary" $args "$@" "+period_ns=$period" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  local lines="FIGURE|WORKLOAD|LATENCY|CONFIG|CONFLICT|STALLS|RESET|ORDER|RANDOM|WRITES|MIX|SUMMARY|NOTE|ERROR"
  grep -E "^($lines)" "$log" | head -30 | sed "s/^/$run: /"
  printf '%s: %s (%.1f s)\n' "$run" "$last" "$(echo "$end - $start" | bc)"
  [ "$last" = "BENCH PASS" ]
}

if [ "$name" = all ]; then
  status=0
  for run in $order; do
    run_one "$run" "$@" || status=1
  done
  exit $status
fi
run_one "$name" "$@"

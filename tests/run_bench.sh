#!/bin/bash
# Build the partition bench (tb/prs_engine_tb.sv) with Verilator and run one of its runs, or all.
# Usage: tests/run_bench.sh NAME|all|list [extra plusargs...]
# Environment: RTL_DIR (default rtl), PERIOD_NS (default 1.0), BUILD (default build/tb/prs_engine),
#   REBUILD=1 to force a build.
# Builds into build/tb/prs_engine/ (outside the repository's sources); each run's log goes to
# build/tb/prs_engine/NAME.log. A run passes when its last line, Verilator's own "- " lines aside,
# is BENCH PASS.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
name=${1:?usage: tests/run_bench.sh NAME|all|list [plusargs...]}
shift
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD:-$root/build/tb/prs_engine}
period=${PERIOD_NS:-1.0}
mkdir -p "$work"

# Runs and their plusargs (the sign-off tool adds +period_ns last)
declare -A runs=(
  [basic]="+test=basic +seed=1"
  [egress]="+test=egress +seed=2"
  [config]="+test=config +seed=3"
  [conflict]="+test=conflict +seed=4"
  [errors]="+test=errors +seed=5"
  [reset]="+test=reset +seed=6"
  [random1]="+test=random +seed=7"
  [random2]="+test=random +seed=8 +order=any"
  [random3]="+test=random +seed=9"
  [fence]="+test=fence +seed=10"
)
order="basic egress config conflict errors reset random1 random2 random3 fence"

if [ "$name" = list ]; then
  for run in $order; do
    echo "$run: ${runs[$run]}"
  done
  exit 0
fi

# Sources: the engine package, the bench's model, the bench; units found by module name
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  cells=$root/tb/icg_cell.sv
fi
cat > "$work/cells.vlt" <<EOF
\`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
EOF
sources=("$work/cells.vlt" "$rtl/eng_pkg.sv" "$root/model/prs_model_pkg.sv" "$cells"
         "$root/tb/prs_engine_tb_pkg.sv" "$root/tb/prs_engine_tb.sv")

# Build when a source is newer than the binary
binary=$work/obj/prs_engine_tb
stale=${REBUILD:-0}
if [ ! -x "$binary" ]; then
  stale=1
else
  for file in "${sources[@]:1}" "$rtl"/*.sv "$root"/sim/*.sv; do
    if [ "$file" -nt "$binary" ]; then
      stale=1
    fi
  done
fi
if [ "$stale" = 1 ]; then
  echo "run_bench: building into $work/obj"
  rm -rf "$work/obj"
  # As the sign-off tool: warnings stop nothing; the bench's time scale 1ns/1ps
  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 8 --top-module prs_engine_tb \
      -Mdir "$work/obj" -o prs_engine_tb -y "$rtl" -y "$root/sim" "${sources[@]}" \
      > "$work/build.log" 2>&1; then
    grep -E "%(Error|Warning)" "$work/build.log" | head -40
    echo "run_bench: build failed, see $work/build.log"
    exit 1
  fi
  # The bench's and model's own warnings
  grep -A3 -E "%Warning.*(prs_engine_tb|prs_model_pkg)" "$work/build.log" | head -20 || true
fi

# One run: its plusargs, then the clock period last
run_one() {
  local run=$1
  shift
  local log=$work/$run.log
  local start end seconds
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$binary" ${runs[$run]} "$@" +period_ns="$period" > "$log" 2>&1
  set -e
  end=$(date +%s.%N)
  seconds=$(printf '%.2f' "$(echo "$end - $start" | bc)")
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "PASS $run ($seconds s)"
    return 0
  fi
  echo "FAIL $run ($seconds s): see $log"
  grep -E "ERROR|%Error|summary" "$log" | head -20
  return 1
}

status=0
if [ "$name" = all ]; then
  for run in $order; do
    run_one "$run" "$@" || status=1
  done
else
  if [ -z "${runs[$name]+x}" ]; then
    echo "run_bench: unknown run $name (try: list)"
    exit 1
  fi
  run_one "$name" "$@" || status=1
fi
exit $status

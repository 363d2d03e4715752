#!/bin/bash
# Build the four-state reset bench (tests/fourstate_tb.sv) with Icarus Verilog and run it.
# Usage: tests/run_fourstate.sh
# Environment: RTL_DIR (default rtl; the files of design.json are taken from it by name),
#   BUILD (default build/fourstate), FLOW_HOME (for the kit's ICG cell model).
# The last line is FOURSTATE PASS, or FOURSTATE FAIL with a non-zero exit.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD:-$root/build/fourstate}
mkdir -p "$work"

# Sources: the design files in design.json order, the SRAM models, the kit's cell file, the bench
sources=()
while read -r file; do
  sources+=("$rtl/$(basename "$file")")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
sources+=("$root/sim/fakeram7_64x256.sv" "$root/sim/fakeram_256x64.sv")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "run_fourstate: no ICG cell model at $cells (set FLOW_HOME)"
  echo "FOURSTATE FAIL (build)"
  exit 1
fi
sources+=("$cells" "$root/tests/fourstate_tb.sv")

# Build; Icarus reports "sorry" for over-sensitive always_comb selects and the cells' ifnone paths,
# both harmless here, so only errors stop the run
start=$(date +%s.%N)
if ! iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  grep -v "sorry:" "$work/build.log" | head -40
  echo "FOURSTATE FAIL (build)"
  exit 1
fi

# Run
status=0
timeout 120 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1 || status=$?
end=$(date +%s.%N)
grep -E "^FOURSTATE" "$work/run.log" | grep -v -E "^FOURSTATE (PASS|FAIL)" | head -20 || true
printf 'run_fourstate: build and run in %.1f s\n' "$(echo "$end - $start" | bc)"
last=$(grep -E "^FOURSTATE (PASS|FAIL)" "$work/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "FOURSTATE PASS" ]; then
  echo "run_fourstate: bench result '${last:-none}', vvp exit status $status, log $work/run.log"
  echo "FOURSTATE FAIL"
  exit 1
fi
echo "FOURSTATE PASS"

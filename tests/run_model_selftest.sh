#!/bin/bash
# Build and run the reference model's self-check (tests/cases/model_selftest.sv).
# Usage: tests/run_model_selftest.sh [model_file]
# Builds into build/tb/model_selftest/. Passes when the run prints MODEL PASS.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
model=${1:-$root/model/prs_model_pkg.sv}
work=$root/build/tb/model_selftest
mkdir -p "$work"

# Engine package: the RTL's, or a stand-in with EXTRACTS = 4 until the RTL exists
package=$root/rtl/eng_pkg.sv
if [ ! -f "$package" ]; then
  package=$work/eng_pkg_standin.sv
  printf 'package eng_pkg;\n  parameter int EXTRACTS = 4;\nendpackage\n' > "$package"
  echo "run_model_selftest: rtl/eng_pkg.sv missing, stand-in EXTRACTS = 4"
fi

verilator --binary --timing --top-module model_selftest \
  -Mdir "$work/obj" -o model_selftest \
  "$package" "$model" "$root/tests/cases/model_selftest.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "MODEL FAIL (build)"
  exit 1
}

"$work/obj/model_selftest" | tee "$work/run.log"
[ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" = "MODEL PASS" ]

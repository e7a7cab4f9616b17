#!/usr/bin/env bash
# Continuous-integration steps, each logged apart; every step runs, and the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$logs/${name}.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# MODEL AND OWN CHECKS
step unit_tests python3 -m pytest -q model tests

# FUNCTION AT BOTH LEVELS
step slice_function signoff run signoff/qai_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
step top_function signoff run signoff/qai_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

# SLICE THROUGH PLACEMENT
step platform make platform-check
step slice_synthesis make synth-slice SYNTH_THREADS="$threads"
step slice_placement make place-slice
step slice_floorplan make check-floorplan-slice
step slice_equivalence make equiv-slice EQ_THREADS="$threads" EQ_SLICE_NETLIST=build/pd2/qai_slice/qai_slice_place.v
step slice_early signoff run signoff/qai_slice.toml --early build/pd2/qai_slice/qai_slice_place.def --out build/signoff/ci_slice_early

# TOP
step top_synthesis make synth-top SYNTH_THREADS="$threads"
step top_early signoff run signoff/qai_top.toml --early build/synth/qai_top/qai_top.v --out build/signoff/ci_top_early
step top_placement make place-top
step top_floorplan make check-floorplan-top
step texture_passthrough python3 scripts/check_passthrough.py build/synth/qai_top/qai_top.v
step reset_simulation make reset-sim

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi

#!/usr/bin/env bash
# Continuous-integration steps, each logged apart; every step runs, and the summary line counts them.
# The function checks and the layout steps run side by side, each lane in order.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step() {
  local name="$1"
  shift
  local log="$logs/${name}.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS" > "$logs/${name}.result"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL" > "$logs/${name}.result"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# MODEL, OWN CHECKS AND FUNCTION AT BOTH LEVELS
function_lane() {
  step unit_tests python3 -m pytest -q model tests
  step slice_function signoff run signoff/qai_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
  step top_function signoff run signoff/qai_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
  step reset_simulation make reset-sim
  step reset_order_rtl make reset-order-rtl ORDER_JOBS=2
}

# SLICE THROUGH PLACEMENT, THEN THE TOP
layout_lane() {
  step platform make platform-check
  step slice_synthesis make synth-slice SYNTH_THREADS="$threads"
  step top_synthesis make synth-top SYNTH_THREADS="$threads"
  step slice_placement make place-slice
  step slice_floorplan make check-floorplan-slice
  step slice_equivalence make equiv-slice EQ_THREADS="$threads" EQ_SLICE_NETLIST=build/pd2/qai_slice/qai_slice_place.v
  step slice_early signoff run signoff/qai_slice.toml --early build/pd2/qai_slice/qai_slice_place.def --out build/signoff/ci_slice_early
  step top_early signoff run signoff/qai_top.toml --early build/synth/qai_top/qai_top.v --out build/signoff/ci_top_early
  step top_placement make place-top
  step top_floorplan make check-floorplan-top
  step texture_passthrough python3 scripts/check_passthrough.py build/synth/qai_top/qai_top.v
}

function_lane > "$logs/function_lane.out" 2>&1 &
function_pid=$!
layout_lane > "$logs/layout_lane.out" 2>&1 &
layout_pid=$!
wait "$function_pid" "$layout_pid"
cat "$logs/function_lane.out" "$logs/layout_lane.out"

# SUMMARY
passed=0
failed=0
failures=()
for result in "$logs"/*.result; do
  name=$(basename "$result" .result)
  if [ "$(cat "$result")" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "ci: $passed passed, $failed failed"
if [ "$passed" -ne 16 ] || [ "$failed" -ne 0 ]; then
  [ "$failed" -ne 0 ] && echo "ci: failed steps: ${failures[*]}"
  [ "$passed" -ne 16 ] && echo "ci: expected 16 passing steps"
  exit 1
fi

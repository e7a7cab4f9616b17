#!/usr/bin/env bash
set -uo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
BUILD=${MUTANT_PROOFS_BUILD:-$ROOT/build/formal_mutants}
JOBS=${MUTANT_PROOFS_JOBS:-4}
LIMIT=${MUTANT_PROOFS_LIMIT:-3600}
PYTHON=${PYTHON:-python3}

for tool in yosys sby yosys-abc yices-smt2 "$PYTHON"; do
  command -v "$tool" > /dev/null || { echo "FAIL setup: $tool not found"; exit 1; }
done

# MUTATED RTL
# Each copy is generated from the RTL of this checkout, so a changed RTL line stops the run.
mkdir -p "$BUILD/rtl" "$BUILD/runs"
generate() {
  "$PYTHON" "$HERE/mutate.py" --rtl "$ROOT/rtl" --mutant "$1" --output "$BUILD/rtl/$1.sv" "${@:2}" \
    || { echo "FAIL setup: mutant $1 not generated"; exit 1; }
}
for variant in "" _control; do
  generate slice2$variant qai_clock_gate.sv qai_pipe_ctrl.sv qai_deriv.sv
  generate slice95$variant qai_clock_gate.sv qai_pipe_ctrl.sv qai_deriv.sv
  generate slice30$variant qai_clock_gate.sv qai_pipe_ctrl.sv qai_csa_tree.sv qai_mul_csa.sv qai_plane_eval.sv
  generate slice16$variant qai_clock_gate.sv qai_w_store.sv
  generate top98$variant qai_clock_gate.sv qai_w_store.sv
  generate top108$variant qai_clock_gate.sv qai_sequencer.sv
done

# The .sby files name the generated copies by their path from this folder.
if [ "$(cd "$HERE" && cd ../../build/formal_mutants 2> /dev/null && pwd -P)" != "$(cd "$BUILD" && pwd -P)" ]; then
  echo "FAIL setup: the .sby files read build/formal_mutants, not $BUILD"
  exit 1
fi

# JOBS
run_job() {
  local name=$1 file=$2 task=$3 expected=$4
  local dir="$BUILD/runs/${name}_$task"
  local start end status
  start=$(date +%s)
  (cd "$HERE" && timeout "$LIMIT" sby -f -d "$dir" "$file" "$task" > "$dir.log" 2>&1)
  end=$(date +%s)
  status=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$dir.log" | tail -n 1)
  local verdict=FAIL
  case "$expected:$status" in
    pass:"DONE (PASS, rc=0)") verdict=PASS ;;
    fail:"DONE (FAIL, rc=2)") verdict=PASS ;;
  esac
  [ -n "$status" ] || status="no result in $((end - start)) s"
  local what="proof"
  [ "$expected" = fail ] && what="expected counterexample"
  echo "$verdict $name $task: $what, $status, $((end - start)) s"
}
export -f run_job
export HERE BUILD LIMIT

grep -v '^#' "$HERE/jobs.txt" | grep -v '^\s*$' \
  | xargs -P "$JOBS" -L 1 bash -c 'run_job "$@"' _ | tee "$BUILD/results.txt"

passed=$(grep -c '^PASS' "$BUILD/results.txt")
failed=$(grep -c '^FAIL' "$BUILD/results.txt")
expected=$(grep -v '^#' "$HERE/jobs.txt" | grep -cv '^\s*$')
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "FAIL runner: $((passed + failed)) results for $expected jobs"
  failed=$((failed + 1))
fi
echo "mutant proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

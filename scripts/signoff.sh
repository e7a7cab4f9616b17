#!/usr/bin/env bash
# Release build: both levels to GDS, the sign-off command at each level, and the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/release
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$logs/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $logs/${name}.log"
    tail -n 15 "$logs/${name}.log" | sed 's/^/      /'
  fi
}

# LAYOUTS AND HAND-OFF
# The stock flow merges a GDS again on every call of its finish stage, with a new date in the
# file, so every build comes before the sign-off runs, which then judge the GDS that is handed off.
step slice_views make views-slice
step top_gds make eco-top
step handoff make handoff

# SIGN-OFF
step slice_signoff signoff run signoff/qai_slice.toml --release --out build/signoff/qai_slice
step top_signoff signoff run signoff/qai_top.toml --release --out build/signoff/qai_top

# OWN CHECKS
step scan_shift_slice make scan-sim-slice CHECKS_BUILD=build/checks_final \
  SCAN_SLICE_DEF=build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def SCAN_SLICE_CHAINS=build/pd3/qai_slice/scan_chains.txt
step scan_shift_top make scan-sim-top CHECKS_BUILD=build/checks_final \
  SCAN_TOP_DEF=build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def SCAN_TOP_CHAINS=build/pd4/qai_top/scan_chains.txt \
  SCAN_SLICE_DEF=build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def SCAN_SLICE_CHAINS=build/pd3/qai_slice/scan_chains.txt \
  SCAN_SLICE_LEF=build/pd3/qai_slice/views/qai_slice.lef
step reset_simulation make reset-sim
step flat_timing make -j4 flat-timing TARGETS_THREADS=2
step top_floorplan_report make place-top
step targets make check-targets
step cell_classes make cell-classes
step leakage make -j3 leakage
step repeaters make repeaters
step mutant_proofs make mutant-proofs

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  exit 1
fi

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
top_def=build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def
slice_def=build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def
slice_lef=build/pd3/qai_slice/views/qai_slice.lef
step scan_shift_slice make scan-sim-slice CHECKS_BUILD=build/checks_final \
  SCAN_SLICE_DEF=$slice_def SCAN_SLICE_CHAINS=build/pd3/qai_slice/scan_chains.txt
step scan_shift_top make scan-sim-top CHECKS_BUILD=build/checks_final \
  SCAN_TOP_DEF=$top_def SCAN_TOP_CHAINS=build/pd4/qai_top/scan_chains.txt \
  SCAN_SLICE_DEF=$slice_def SCAN_SLICE_CHAINS=build/pd3/qai_slice/scan_chains.txt SCAN_SLICE_LEF=$slice_lef
step reset_simulation make reset-sim
step reset_order_rtl make reset-order-rtl ORDER_JOBS=4
step reset_order_netlist make reset-order-netlist CHECKS_BUILD=build/checks_final ORDER_JOBS=4 \
  SCAN_TOP_DEF=$top_def SCAN_SLICE_DEF=$slice_def SCAN_SLICE_LEF=$slice_lef
step bench_ddy_rtl make bench-ddy-rtl CHECKS_BUILD=build/checks_final
step bench_ddy_netlist make bench-ddy-netlist CHECKS_BUILD=build/checks_final \
  SCAN_TOP_DEF=$top_def SCAN_SLICE_DEF=$slice_def SCAN_SLICE_LEF=$slice_lef
step flat_timing make -j4 flat-timing TARGETS_THREADS=2
step top_floorplan_report make place-top
step targets make check-targets
step cell_classes make cell-classes
step leakage make -j3 leakage
step repeaters make repeaters
step mutant_proofs make mutant-proofs
step spare_report make spare-report

# DROP-IN AGAINST RELEASE 1.4
# The hand-off LEFs and the DEFs' die and core are compared with the table written from release
# 1.4's hand-off views.
step dropin_check make dropin-check

# DIGESTS OF THE ROUTED LAYOUTS
# The slice is release 1.3's (release-6), and its DEF and GDS must equal that build's. The GDS merge
# writes the run's date into each file, so a GDS is compared with the dates zeroed.
slice_gds=build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.gds
slice_def_release_6=fabb5c6a33fa606524ed847ac94949e2a1b32e843ddae1adb18f65859eba9a33
slice_gds_release_6=b53082489c594b8feee907ac02b681638a9a662bf7ed09312c473ce7c6b36f05
step digests sha256sum $slice_def $slice_gds $top_def build/pd4/qai_top/results/asap7/qai_top/base/6_final.gds
step gds_digests python3 scripts/gds_digest.py $slice_gds build/pd4/qai_top/results/asap7/qai_top/base/6_final.gds
step slice_as_release_6 bash -c "test \$(sha256sum < $slice_def | cut -d' ' -f1) = $slice_def_release_6 && \
  python3 scripts/gds_digest.py $slice_gds | grep -q ^$slice_gds_release_6 && echo 'slice DEF and GDS equal release-6'"

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  exit 1
fi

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

step spare_report make spare-report

# METAL-ONLY CHANGE OF THE TOP
# The change is mapped onto the spare cells of the base's routed top, routed, signed off with its
# own configuration, and checked with the base's slices by the same own checks.
change_def=build/eco/route/final.def
change_netlist=build/eco/pd4/qai_top/results/asap7/qai_top/base/6_change.v
step change_top make change-top
step change_signoff signoff run signoff/qai_top_eco.toml --release --out build/signoff/qai_top_eco
step change_paths make change-paths
step change_scan_shift_top make scan-sim-top CHECKS_BUILD=build/checks_change \
  SCAN_TOP_DEF=$change_def SCAN_TOP_CHAINS=build/pd4/qai_top/scan_chains.txt \
  SCAN_SLICE_DEF=build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def SCAN_SLICE_CHAINS=build/pd3/qai_slice/scan_chains.txt \
  SCAN_SLICE_LEF=build/pd3/qai_slice/views/qai_slice.lef
step change_reset_simulation make reset-sim CHECKS_BUILD=build/checks_change CHECKS_RTL_DIR=build/eco/src/rtl \
  CHECKS_TB_DIR=build/eco/src/tb
step change_flat_timing make -j4 flat-timing TARGETS_BUILD=build/targets_change TARGETS_THREADS=2 \
  TARGETS_FLAT_TOP_NETLIST=$change_netlist TARGETS_TOP_PARASITICS=build/signoff/qai_top_eco/parasitics \
  TARGETS_SDC_EXTRA=$PWD/constraints/qai_top_eco.ring.sdc
step change_targets make check-targets TARGETS_BUILD=build/targets_change \
  TARGETS_TOP_NETLIST=build/eco/pd4/qai_top/results/asap7/qai_top/base/6_change_final.v \
  TARGETS_TOP_SIGNOFF=build/signoff/qai_top_eco/report.json
step change_cell_classes make cell-classes-qai_top TARGETS_BUILD=build/targets_change TARGETS_CELLS_DEF_qai_top=$change_def
step change_leakage make -j3 leakage LEAKAGE_OUT=build/targets_change LEAKAGE_RUN=leakage-change \
  LEAKAGE_NETLIST_qai_top=$change_netlist LEAKAGE_SPEF_qai_top=build/eco/pd4/qai_top/views/qai_top_slow.spef
step change_bench_rtl make change-bench-rtl
step change_bench_netlist make change-bench-netlist
# The power-up order with both resets together fails on the base's ring request (pending list for
# release 1.3's top, fixed in release 1.4).
step change_reset_netlist make change-reset-netlist CHANGE_RESET_AFTER_RING=1
step change_reset_netlist_together make change-reset-netlist CHANGE_RESET_AFTER_RING=0

# SECOND METAL-ONLY CHANGE: THE POWER-UP RESET ORDER
# Built from its own copy of the sources and its own make file on release 1.3's routed top, which
# the steps above built from files that equal release 1.3's commit.
change2_def=build/eco2/route/final.def
change2_netlist=build/eco2/pd4/qai_top/results/asap7/qai_top/base/6_change.v
eco2="make -f eco2/eco2.mk"
step change2_unchanged $eco2 change2-unchanged
step change2_top $eco2 change2-top
step change2_signoff signoff run signoff/qai_top_eco2.toml --release --out build/signoff/qai_top_eco2
step change2_paths $eco2 change2-paths
step change2_scan_shift_top make scan-sim-top CHECKS_BUILD=build/checks_change2 \
  SCAN_TOP_DEF=$change2_def SCAN_TOP_CHAINS=build/pd4/qai_top/scan_chains.txt \
  SCAN_SLICE_DEF=build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def SCAN_SLICE_CHAINS=build/pd3/qai_slice/scan_chains.txt \
  SCAN_SLICE_LEF=build/pd3/qai_slice/views/qai_slice.lef
step change2_reset_simulation $eco2 change2-reset-sim
step change2_reset_rtl $eco2 change2-reset-rtl
step change2_reset_rtl_13 $eco2 change2-reset-rtl-13
step change2_flat_timing make -j4 flat-timing TARGETS_BUILD=build/targets_change2 TARGETS_THREADS=2 \
  TARGETS_FLAT_TOP_NETLIST=$change2_netlist TARGETS_TOP_PARASITICS=build/signoff/qai_top_eco2/parasitics \
  TARGETS_SDC_EXTRA=$PWD/constraints/qai_top_eco.ring.sdc
step change2_targets make check-targets TARGETS_BUILD=build/targets_change2 \
  TARGETS_TOP_NETLIST=build/eco2/pd4/qai_top/results/asap7/qai_top/base/6_change_final.v \
  TARGETS_TOP_SIGNOFF=build/signoff/qai_top_eco2/report.json
step change2_cell_classes make cell-classes-qai_top TARGETS_BUILD=build/targets_change2 TARGETS_CELLS_DEF_qai_top=$change2_def
step change2_leakage make -j3 leakage LEAKAGE_OUT=build/targets_change2 LEAKAGE_RUN=leakage-change2 \
  LEAKAGE_NETLIST_qai_top=$change2_netlist LEAKAGE_SPEF_qai_top=build/eco2/pd4/qai_top/views/qai_top_slow.spef
step change2_bench_rtl $eco2 change2-bench-rtl
step change2_bench_netlist $eco2 change2-bench-netlist
step change2_reset_netlist $eco2 change2-reset-netlist
# Release 1.3's netlist must fail the power-up sequence with the fault itself.
step change2_reset_netlist_13 $eco2 change2-reset-netlist-13

# DIGESTS OF THE ROUTED LAYOUTS
step digests sha256sum build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def \
  build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.gds build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def \
  build/pd4/qai_top/results/asap7/qai_top/base/6_final.gds $change_def build/eco/route/final.gds \
  $change2_def build/eco2/route/final.gds
# The GDS merge writes the run's date into the file, so the GDS are also compared with the dates zeroed.
step gds_digests python3 scripts/gds_digest.py build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.gds \
  build/pd4/qai_top/results/asap7/qai_top/base/6_final.gds build/eco/route/final.gds build/eco2/route/final.gds

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
  exit 1
fi

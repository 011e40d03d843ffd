#!/usr/bin/env bash
set -uo pipefail
out=${OUT:-build/checks/targets}
slice_results=build/flow/omb_slice/results/asap7/omb_slice/base
top_results=build/flow_top/results/asap7/omb_top/base
# The ECO stage's routed database, which is the one signed, comes first where it exists.
slice_eco=build/flow/omb_slice/results/asap7/omb_slice/eco
# The slice's hold trim, on the ECO stage's database, is the one signed where it exists.
slice_trim=build/flow/omb_slice/results/asap7/omb_slice/trim
top_eco=build/flow_top/results/asap7/omb_top/eco
status=0

latest() {
  for database in "$@"; do
    if [ -f "$database" ]; then
      echo "$database"
      return
    fi
  done
}

# The top's trace reads the slice's table for the chains through the slices.
trace() {
  [ "$2" = omb_top ] && export SLICE_CHAINS=$out/omb_slice.chains
  ODB=$1 NETLIST=$out/$2.v CHAINS=$out/$2.chains \
    timeout 600 openroad -exit -no_init -no_splash -threads 1 scripts/scan_chains.tcl > "$out/$2_trace.log" 2>&1 ||
    { grep -m1 -E 'FAIL|ERROR' "$out/$2_trace.log"; rm -f "$out/$2.chains"; }
}

command -v openroad > /dev/null || { echo "TARGETS CHECK FAIL: missing tool openroad"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# SLICE
slice_odb=${SLICE_ODB:-$(latest $slice_trim/6_final.odb $slice_eco/6_final.odb $slice_results/6_final.odb $slice_results/5_route.odb $slice_results/4_cts.odb $slice_results/3_place.odb)}
if [ -z "$slice_odb" ]; then
  echo "TARGETS CHECK FAIL: no placed slice database under $slice_results"
  exit 1
fi
echo "slice database $slice_odb"
trace "$slice_odb" omb_slice
slice_floorplan=$slice_results/2_floorplan.odb
if [ -f "$slice_floorplan" ]; then
  ODB=$slice_floorplan CONFIG=flow/omb_slice/config.mk REPORT=$out/omb_slice_floorplan_stage.txt \
    timeout 600 openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl || status=1
else
  echo "TARGETS CHECK FAIL: no slice floorplan database $slice_floorplan"
  status=1
fi
UTILIZATION=report ODB=$slice_odb CONFIG=flow/omb_slice/config.mk REPORT=$out/omb_slice_floorplan.txt \
  timeout 600 openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl || status=1
LEVEL=slice ODB=$slice_odb CONFIG=flow/omb_slice/config.mk CHAINS=$out/omb_slice.chains REPORT=$out/omb_slice.txt \
  timeout 1200 openroad -exit -no_init -no_splash -threads 1 scripts/check_targets.tcl || status=1

# TOP
top_odb=${TOP_ODB:-$(latest $top_eco/6_final.odb $top_results/6_final.odb $top_results/5_route.odb $top_results/4_cts.odb \
  $top_results/3_6_place_repair_timing.odb $top_results/3_place.odb)}
if [ -z "$top_odb" ]; then
  echo "TARGETS CHECK FAIL: no placed top database under $top_results"
  exit 1
fi
echo "top database $top_odb"
trace "$top_odb" omb_top
LEVEL=top ODB=$top_odb CONFIG=flow/omb_top/config.mk CHAINS=$out/omb_top.chains REPORT=$out/omb_top.txt \
  timeout 1200 openroad -exit -no_init -no_splash -threads 1 scripts/check_targets.tcl || status=1

exit $status

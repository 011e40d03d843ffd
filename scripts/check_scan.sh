#!/usr/bin/env bash
set -euo pipefail
level=${1:-}
out=${OUT:-build/checks/scan/$level}
CHECK_NAME="SCAN SHIFT"
source "$(dirname "$0")/check_common.sh"

case $level in
  slice | top) ;;
  *) fail "level must be slice or top, not '$level'" ;;
esac
require_tools openroad python3 verilator timeout
[ -n "${CELL_MODELS:-}" ] && [ -f "$CELL_MODELS" ] || fail "no cell models '${CELL_MODELS:-}'"
rm -rf "$out"
mkdir -p "$out"

# SLICE CHAINS
slice_odb=${SLICE_ODB:-$(latest $slice_trim/6_final.odb $slice_eco/6_final.odb $slice_results/6_final.odb $slice_results/5_route.odb $slice_results/4_cts.odb $slice_results/3_place.odb)}
[ -n "$slice_odb" ] && [ -f "$slice_odb" ] || fail "no placed slice database under $slice_results"
echo "slice database $slice_odb"
ODB=$slice_odb NETLIST=$out/omb_slice.v CHAINS=$out/omb_slice.chains \
  timeout 600 openroad -exit -no_init -no_splash -threads 1 scripts/scan_chains.tcl > "$out/omb_slice_trace.log" 2>&1 ||
  fail "slice trace: $(grep -m1 -E 'FAIL|ERROR' "$out/omb_slice_trace.log" || tail -1 "$out/omb_slice_trace.log")"
grep '^chain' "$out/omb_slice_trace.log"
design=omb_slice
netlists=("$out/omb_slice.v")

# TOP CHAINS
# The top's chains pass through the slices, whose lengths come from the slice's own trace.
if [ "$level" = top ]; then
  top_odb=${TOP_ODB:-$(latest $top_eco/6_final.odb $top_results/6_final.odb $top_results/5_route.odb $top_results/4_cts.odb \
    $top_results/3_6_place_repair_timing.odb $top_results/3_place.odb)}
  [ -n "$top_odb" ] && [ -f "$top_odb" ] || fail "no placed top database under $top_results"
  echo "top database $top_odb"
  ODB=$top_odb NETLIST=$out/omb_top.v CHAINS=$out/omb_top.chains SLICE_CHAINS=$out/omb_slice.chains \
    timeout 600 openroad -exit -no_init -no_splash -threads 1 scripts/scan_chains.tcl > "$out/omb_top_trace.log" 2>&1 ||
    fail "top trace: $(grep -m1 -E 'FAIL|ERROR' "$out/omb_top_trace.log" || tail -1 "$out/omb_top_trace.log")"
  grep '^chain' "$out/omb_top_trace.log"
  design=omb_top
  netlists+=("$out/omb_top.v")
fi

# SIMULATION
python3 scripts/scan_bench.py $design "${netlists[-1]}" "$out/$design.chains" "$out/scan_shift_tb.sv" ||
  fail "no testbench for $design"
chains=$(wc -l < "$out/$design.chains")

# The C++ is built unoptimized, which saves more build time than the short run loses. The top
# takes about 18 minutes to build, nearly all of it in Verilator itself.
timeout 3600 verilator --binary -j 2 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --top-module scan_shift_tb -Mdir "$out/obj" \
  "$CELL_MODELS" rtl/sim/fakeregfile_128x64.sv "${netlists[@]}" "$out/scan_shift_tb.sv" > "$out/verilator.log" 2>&1 ||
  fail "verilator build failed, see $out/verilator.log"
timeout 600 "$out/obj/Vscan_shift_tb" > "$out/simulation.log" 2>&1 || fail "simulation stopped, see $out/simulation.log"

# RESULT
# Every chain must report once and the verdict must follow them.
passed=$(grep -c -E '^chain [0-9]+: pass, [0-9]+ flops, [0-9]+ bits compared$' "$out/simulation.log" || true)
grep -E '^chain |^SCAN SHIFT' "$out/simulation.log"
if [ "$passed" -ne "$chains" ] || ! grep -q '^SCAN SHIFT PASS$' "$out/simulation.log"; then
  fail "$passed of $chains chains shift on $design"
fi
echo "SCAN SHIFT PASS: $chains chains of $design"

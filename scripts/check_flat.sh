#!/usr/bin/env bash
set -uo pipefail
out=${OUT:-build/checks/flat}
CHECK_NAME="FLAT TIMING"
source "$(dirname "$0")/check_common.sh"

require_tools openroad sta timeout python3
[ -n "${SLOW_LIBS:-}" ] && [ -n "${FAST_LIBS:-}" ] || fail "SLOW_LIBS and FAST_LIBS are not set"
rm -rf "$out"
mkdir -p "$out/liberty"

# LIBERTY
# The kit's clock gates carry the rising CLK to GCLK edge on an unconditional arc, and the falling
# edge on an arc for the open gate, (ENA) + (!ENA * SE). Once case analysis holds SE at 1 (shift),
# that condition is true, the timer takes the unconditional arc for the default one and disables it,
# and every register behind a gate loses its rising clock. The copies drop that condition, as
# sign-off's own copies of these libraries do.
open_gates() {
  zcat -f "$1" | awk '
    /^ *cell *\(/ { gate = 0 }
    /clock_gating_integrated_cell/ { gate = 1; gates++ }
    gate && /timing_type : combinational_fall;/ { falling = 1 }
    gate && falling && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { falling = 0; opened++; next }
    /cell_(rise|fall) *\(/ { falling = 0 }
    { print }
    END {
      printf "%d clock gates, %d falling arcs opened\n", gates, opened > "/dev/stderr"
      exit gates == opened ? 0 : 1
    }'
}
for corner in SLOW FAST; do
  list=${corner}_LIBS
  copies=""
  for library in ${!list}; do
    if zgrep -q clock_gating_integrated_cell "$library"; then
      copy=$out/liberty/$(basename "$library" .gz)
      open_gates "$library" > "$copy" 2> "$copy.log" || fail "clock gates in $library: $(cat "$copy.log")"
      echo "$(basename "$library"): $(cat "$copy.log")"
      library=$copy
    fi
    copies="$copies $library"
  done
  declare "$list=${copies# }"
done

# INPUTS
# A routed level gives its final netlist and extracted SPEF. ASAP7 has one set of extraction rules,
# so one SPEF serves both corners. An earlier stage gives a netlist and the placement estimate.
parasitics=extracted
clock_tree=1
for level in slice top; do
  results=$slice_results
  [ $level = top ] && results=$top_results
  eco=$slice_eco
  [ $level = top ] && eco=$top_eco
  [ -f "$eco/6_final.v" ] && [ -f "$eco/6_final.spef" ] && results=$eco
  [ $level = slice ] && [ -f "$slice_trim/6_final.v" ] && [ -f "$slice_trim/6_final.spef" ] && results=$slice_trim
  netlist_var=${level^^}_NETLIST
  spef_var=${level^^}_SPEF
  if [ -n "${!netlist_var:-}" ]; then
    echo "$level netlist ${!netlist_var}, parasitics ${!spef_var:-none given}"
    [ -n "${!spef_var:-}" ] || fail "$spef_var is not set"
    continue
  fi
  if [ -f "$results/6_final.v" ] && [ -f "$results/6_final.spef" ]; then
    declare "$netlist_var=$results/6_final.v" "$spef_var=$results/6_final.spef"
  else
    odb=$(latest "$results/4_cts.odb" "$results/3_6_place_repair_timing.odb" "$results/3_place.odb")
    [ -n "$odb" ] || fail "no placed $level database under $results"
    case $odb in *4_cts.odb) ;; *) clock_tree=0 ;; esac
    parasitics=placement-estimated
    ODB=$odb LIBS="$SLOW_LIBS" NETLIST=$out/$level.v SPEF=$out/$level.spef \
      timeout 1200 openroad -exit -no_init -no_splash -threads 1 scripts/flat_inputs.tcl > "$out/${level}_inputs.log" 2>&1 ||
      fail "no netlist from $odb: $(grep -m1 -E 'FAIL|ERROR' "$out/${level}_inputs.log")"
    declare "$netlist_var=$out/$level.v" "$spef_var=$out/$level.spef"
    echo "$level database $odb"
  fi
  echo "$level netlist ${!netlist_var}, parasitics ${!spef_var}"
done

# NETS ACROSS THE SLICE EDGES
# Both levels' part of each such net, for the sessions to compare with the timer's.
python3 scripts/flat_edges.py "$TOP_SPEF" "$SLICE_SPEF" "$out/edges.txt" u_slice_nw u_slice_sw u_slice_ne u_slice_se \
  > "$out/edges.log" 2>&1 || fail "nets across the slice edges: $(tail -1 "$out/edges.log")"
cat "$out/edges.log"

# SESSIONS
# One corner a session, two sessions at a time.
run() {
  local mode=$1 corner=$2 libs=$3
  MODE=$mode CORNER=$corner LIBS="$libs" TOP_NETLIST=$TOP_NETLIST SLICE_NETLIST=$SLICE_NETLIST TOP_SPEF=$TOP_SPEF \
    SLICE_SPEF=$SLICE_SPEF EDGES=$out/edges.txt PARASITICS=$parasitics CLOCK_TREE=$clock_tree REPORT=$out/${mode}_$corner.txt \
    timeout 3600 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
}
status=0
for mode in func shift; do
  run $mode slow "$SLOW_LIBS" &
  slow=$!
  run $mode fast "$FAST_LIBS" &
  fast=$!
  wait $slow || status=1
  wait $fast || status=1
done

# RESULT
for session in func_slow func_fast shift_slow shift_fast; do
  grep -E '^(pass|open|FAIL) |^FLAT TIMING' "$out/$session.log" || { echo "FLAT TIMING FAIL: $session gave no result"; status=1; }
done
[ $status -eq 0 ] && echo "FLAT TIMING PASS" || echo "FLAT TIMING FAIL"
exit $status

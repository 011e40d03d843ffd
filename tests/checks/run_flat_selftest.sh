#!/usr/bin/env bash
set -euo pipefail
checked=$1
work=${WORK:-build/checks/selftest/flat}
slice_results=build/flow/omb_slice/results/asap7/omb_slice/base
top_results=build/flow_top/results/asap7/omb_top/base
slice_netlist=${SLICE_NETLIST:-$slice_results/6_final.v}
slice_spef=${SLICE_SPEF:-$slice_results/6_final.spef}
top_netlist=${TOP_NETLIST:-$top_results/6_final.v}
top_spef=${TOP_SPEF:-$top_results/6_final.spef}
rm -rf "$work"
mkdir -p "$work"

[ -n "${SLOW_LIBS:-}" ] || { echo "SELFTEST FAIL: SLOW_LIBS is not set"; exit 1; }
for file in "$slice_netlist" "$slice_spef" "$top_netlist" "$top_spef"; do
  [ -f "$file" ] || { echo "SELFTEST FAIL: no $file"; exit 1; }
done

# LIBERTY
# The check's own copies of the clock gates' libraries (make check-flat writes them) stand in for the kit's.
checked_libs=""
for library in $SLOW_LIBS; do
  copy=$checked/liberty/$(basename "$library" .gz)
  if zgrep -q clock_gating_integrated_cell "$library"; then
    [ -f "$copy" ] || { echo "SELFTEST FAIL: no $copy (make check-flat writes it)"; exit 1; }
    if zgrep -q 'cell (ICGx1_ASAP7_75t_R)' "$library"; then
      kit_library=$library
      gate_library=$copy
    fi
    library=$copy
  fi
  checked_libs="$checked_libs $library"
done
[ -n "${gate_library:-}" ] || { echo "SELFTEST FAIL: no library with ICGx1_ASAP7_75t_R in SLOW_LIBS"; exit 1; }

# CLOCK GATE
# One gate and one flop, scan_en held at 1: the kit's library loses the flop's rising clock, the copy keeps it.
if LIBS=$kit_library sta -no_init -no_splash -exit -threads 1 tests/checks/flat_clock_gate.tcl > "$work/gate_kit.log" 2>&1; then
  echo "SELFTEST FAIL: the kit's clock gate passed a rising edge with scan_en at 1, so the library copies are no longer needed"
  exit 1
fi
grep -q 'CLOCK GATE FAIL: no rising clock edge' "$work/gate_kit.log" ||
  { echo "SELFTEST FAIL: the clock gate case gave no result on the kit's library"; tail -3 "$work/gate_kit.log"; exit 1; }
LIBS=$gate_library sta -no_init -no_splash -exit -threads 1 tests/checks/flat_clock_gate.tcl > "$work/gate_copy.log" 2>&1 ||
  { echo "SELFTEST FAIL: no rising edge through the clock gate with the check's library"; tail -3 "$work/gate_copy.log"; exit 1; }

# DAMAGED INPUTS
# The slice's SPEF loses the first net inside the slice, so one driver has no parasitics. A routed
# SPEF names its nets through the name map.
awk '/^\*[0-9]+ / && !started { mapped[$1] = $2 }
  /^\*D_NET / { started = 1; name = ($2 in mapped) ? mapped[$2] : $2
    if (!dropped && name ~ /^_/) { skipping = 1; dropped = 1 } }
  !skipping { print }
  skipping && /^\*END/ { skipping = 0 }' "$slice_spef" > "$work/slice.spef"
if cmp -s "$slice_spef" "$work/slice.spef"; then
  echo "SELFTEST FAIL: no inner net in $slice_spef"
  exit 1
fi

# One spine register loses its clock net.
register=$(grep -m1 -o '^ *SDFHx[0-9]*_ASAP7_75t_[LRS]* \\u_spine\.[^ ]*' "$top_netlist" | awk '{print $2}')
[ -n "$register" ] || { echo "SELFTEST FAIL: no spine scan flop in $top_netlist"; exit 1; }
register=$register awk '$2 == ENVIRON["register"] { cut = 1 } cut && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK()"); cut = 0 } { print }' \
  "$top_netlist" > "$work/top.v"
grep -c '\.CLK()' "$work/top.v" | grep -qx 1 || { echo "SELFTEST FAIL: the clock of $register was not cut"; exit 1; }

# The nets across the slice edges, and a copy in which the first net's sum is raised by 0.1 fF
# beyond its port coupling, so that the timer's wire on it falls short, as if it had dropped part
# of a level's wire.
python3 scripts/flat_edges.py "$top_spef" "$slice_spef" "$work/edges.txt" u_slice_nw u_slice_sw u_slice_ne u_slice_se \
  > "$work/edges.log" 2>&1 || { echo "SELFTEST FAIL: $(tail -1 "$work/edges.log")"; exit 1; }
awk '$1 == "net" && !done { $3 = sprintf("%.6f", $3 + $5 + 0.1); done = 1 } { print }' "$work/edges.txt" > "$work/edges_raised.txt"
cmp -s "$work/edges.txt" "$work/edges_raised.txt" && { echo "SELFTEST FAIL: no net across a slice edge"; exit 1; }

session() {
  local name=$1 mode=$2 top_netlist=$3 slice_spef=$4 edges=$5
  MODE=$mode CORNER=slow LIBS="$checked_libs" TOP_NETLIST=$top_netlist SLICE_NETLIST=$slice_netlist TOP_SPEF=$top_spef \
    SLICE_SPEF=$slice_spef EDGES=$edges PARASITICS=extracted CLOCK_TREE=1 REPORT=$work/$name.txt \
    timeout 3600 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$work/$name.log" 2>&1
}
# Each damaged input must fail, and for its own reason.
expect() {
  local name=$1 pid=$2 reason=$3 what=$4
  if wait "$pid"; then
    echo "SELFTEST FAIL: flat timing passed $what"
    return 1
  fi
  grep -q -- "$reason" "$work/$name.log" ||
    { echo "SELFTEST FAIL: flat timing failed on $what, but not for it: $(grep -m1 'FAIL' "$work/$name.log")"; return 1; }
}
session missing_net func "$top_netlist" "$work/slice.spef" "$work/edges.txt" &
missing_net=$!
session unclocked shift "$work/top.v" "$slice_spef" "$work/edges.txt" &
unclocked=$!
status=0
expect missing_net $missing_net "drivers without parasitics" "a slice SPEF with a net missing" || status=1
expect unclocked $unclocked "^FAIL  *clocked_shift_slow" "a spine register without a clock" || status=1
session edge_wire func "$top_netlist" "$slice_spef" "$work/edges_raised.txt" &
expect edge_wire $! "nets across the slice edges without both levels' wire" \
  "a net across a slice edge with less wire than both levels' SPEF hold" || status=1
[ $status -eq 0 ] || exit 1

grep -q 'FLAT TIMING FAIL: [1-9][0-9]* drivers without parasitics' "$work/missing_net.log" ||
  { echo "SELFTEST FAIL: the missing net was not reported"; tail -3 "$work/missing_net.log"; exit 1; }
pin=$(echo "${register#\\}" | sed 's/[][]/\\&/g')
grep -q "^FAIL  clocked_shift_slow  *1 of [0-9]* register clock pins without a rising clock arrival (.*$pin" "$work/unclocked.log" ||
  { echo "SELFTEST FAIL: the register without a clock was not the only one reported"; grep -E '^(pass|open|FAIL)' "$work/unclocked.log"; exit 1; }
echo "SELFTEST PASS: flat timing rejected $(grep -m1 'FLAT TIMING FAIL' "$work/missing_net.log" | cut -c1-100)"
echo "SELFTEST PASS: flat timing rejected $(grep -m1 '^FAIL  clocked_shift_slow' "$work/unclocked.log" | cut -c1-140)"
echo "SELFTEST PASS: flat timing rejected $(grep -m1 'FLAT TIMING FAIL' "$work/edge_wire.log" | cut -c1-140)"
echo "SELFTEST PASS: the clock gate passes its rising edge with scan_en at 1 only through the check's library"

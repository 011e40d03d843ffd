#!/usr/bin/env bash
# The floorplan check must pass nothing on a damaged copy of the slice floorplan.
set -euo pipefail
odb=$1
work=build/checks
mkdir -p "$work"
[ -f "$odb" ] || { echo "SELFTEST FAIL: no database $odb"; exit 1; }
ODB=$odb DAMAGED=$work/damaged.odb openroad -exit -no_init -no_splash tests/checks/damage_floorplan.tcl > "$work/damage.log" 2>&1
if ODB=$work/damaged.odb CONFIG=flow/omb_slice/config.mk REPORT=$work/damaged.txt \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$work/damaged.log" 2>&1; then
  echo "SELFTEST FAIL: the check passed a damaged floorplan"
  exit 1
fi
for item in macro_pins_east pin_sides m6_band; do
  grep -q "^FAIL  $item" "$work/damaged.txt" || { echo "SELFTEST FAIL: $item not flagged"; exit 1; }
done
echo "SELFTEST PASS: damaged floorplan rejected"

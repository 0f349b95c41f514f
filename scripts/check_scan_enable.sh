#!/bin/bash
# Scan enable timing of one level in shift
#
#   scripts/check_scan_enable.sh LEVEL [CORNER...]
#
# Runs scripts/check_scan_enable.tcl in one sta session for each corner
# (setup at SS and hold at FF by default), with the level's final netlists
# and extracted parasitics, and fails when any corner misses or can't be
# judged.
set -u
level=${1:?usage: check_scan_enable.sh LEVEL [CORNER...]}
shift
corners=${*:-SS FF}
out=build/checks/scan_enable
mkdir -p $out
failed=0
for corner in $corners; do
  log=$out/${level}_shift_$corner.log
  echo "scan_enable: $level in shift at $corner (log in $log)"
  CHECK_LEVEL=$level CHECK_MODE=shift CHECK_CORNER=$corner sta -no_init -exit scripts/check_scan_enable.tcl > $log 2>&1
  status=$?
  grep -E '^(scan_enable:|PASS|FAIL)' $log
  if [ $status -ne 0 ] || ! grep -q "^PASS scan_enable $level shift $corner:" $log; then
    grep -q '^FAIL' $log || { echo "FAIL scan_enable $level shift $corner: sta stopped (exit $status)"; tail -n 5 $log; }
    failed=1
  fi
done
exit $failed

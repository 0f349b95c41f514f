#!/bin/bash
# Scan enable check on constraints that hold scan_en at 1 in shift
#
# Copies the constraints into a scratch tree, where clock.sdc also puts a
# case analysis of 1 on scan_en in shift, as the constraints did before
# scan_en was timed there. scripts/check_scan_enable.sh must then find no
# timed path to any SE pin, for setup at SS and for hold at FF.
#
#   scripts/check_scan_enable_bad.sh [LEVEL]
set -u
level=${1:-rau_lane}
out=build/check_scan_enable
tree=$out/tree
rm -rf $tree
mkdir -p $tree/constraints

# Build the scratch tree
# The SDCs source each other by paths relative to the working folder, so
# the check runs from inside the tree, and reads the netlists and
# parasitics of the worktree by absolute paths.
cp constraints/*.sdc $tree/constraints/
cat >> $tree/constraints/clock.sdc <<'SDC'

# Hold scan_en at 1 in shift
if {$sdc_signoff && $sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
SDC
ln -s "$(realpath scripts)" $tree/scripts
for name in rau_lane rau_seq rau; do
  netlist=CHECK_NETLIST_$name
  spef=CHECK_SPEF_$name
  export $netlist="$(realpath -m "${!netlist:-build/$name/final.v}")"
  export $spef="$(realpath -m "${!spef:-build/$name/$name.spef}")"
done
echo "Made $tree/constraints/clock.sdc with scan_en at 1 in shift"

echo "Checking $level with it, which must fail for setup at SS and hold at FF"
(cd $tree && bash scripts/check_scan_enable.sh $level SS FF) | tee $out/check.log | grep -E '^(PASS|FAIL)'
status=${PIPESTATUS[0]}
if [ $status -eq 1 ] \
  && grep -q "^FAIL scan_enable $level shift SS: .*flop SE pins without a timed setup path from scan_en" $out/check.log \
  && grep -q "^FAIL scan_enable $level shift FF: .*flop SE pins without a timed hold path from scan_en" $out/check.log; then
  echo "PASS the check failed with scan_en held at 1 in shift, as it must"
  exit 0
fi
echo "FAIL the check returned $status with scan_en held at 1 in shift"
exit 1

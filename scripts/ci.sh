#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named check in the background, logging to build/ci/NAME.log
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( begin=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc"
    echo $((SECONDS - begin)) > "$out/$name.seconds" ) &
}

# Wait for the named checks and count them
finish() {
  wait
  local name rc seconds
  for name in "$@"; do
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo 99)
    seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo 0)
    if [ "$rc" = 0 ]; then
      passed=$((passed + 1))
      echo "ci: PASS $name ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: FAIL $name (exit $rc, $seconds s), last lines of $out/$name.log:"
      tail -n 15 "$out/$name.log" | sed 's/^/    /'
    fi
  done
}

# A sign-off run passes only on PARTIAL, PASS or OPEN, and fails on FAIL or ERROR
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log.tmp" 2>&1
  local rc=$?
  cat "$log.tmp"
  rm -f "$log.tmp"
  return $rc
}

# Start an ECO check only when the ECO preparation is complete
# A patch that fails can leave part of build/eco in place, so the check is
# not run on it but failed, with the preparation's log.
start_eco() {
  local name=$1
  if [ "$(cat "$out/eco_prepare.rc")" = 0 ]; then
    start "$@"
    return
  fi
  echo "ci: not run $name, the ECO preparation failed"
  { cat "$out/eco_prepare.errors"
    echo "ci: $name not run, because the ECO preparation (make eco-rtl eco-tb) failed"
  } > "$out/$name.log"
  echo 1 > "$out/$name.rc"
}

# ECO preparation: rtl/ and the bench with the ECO's patches, in build/eco
# Both patches are tried even when one fails. Make's list of the partial
# files that it deletes is left out of the summary, so that the patch's own
# messages stay in the last lines of the log.
echo "ci: start eco_prepare"
begin=$SECONDS
make -k --no-print-directory eco-rtl eco-tb > "$out/eco_prepare.log" 2>&1
echo $? > "$out/eco_prepare.rc"
if [ "$(cat "$out/eco_prepare.rc")" != 0 ]; then
  grep -v "Deleting file" "$out/eco_prepare.log" > "$out/eco_prepare.errors"
  { echo "ci: make eco-rtl eco-tb failed:"; cat "$out/eco_prepare.errors"; } >> "$out/eco_prepare.log"
fi
echo $((SECONDS - begin)) > "$out/eco_prepare.seconds"

# Reference model, four-state reset check, and the bench with coverage and mutants
start model python3 model/test_rau_model.py
start xcheck bash scripts/xcheck.sh
for level in rau_lane rau_seq rau; do
  start "function_$level" signoff_check "$out/function_$level" "signoff/$level.toml" \
    --only lock,design,bench,coverage,mutants --out "build/signoff/$level.ci"
done

# Bench faults that the partitions' and the top's benches must catch
for level in rau_lane rau_seq rau; do
  start "faults_$level" signoff_check "$out/faults_$level" "signoff/$level.toml" \
    --only faults --out "build/signoff/$level.faults"
done

# The ECO's lane and top: reset check, function and their bench faults
start_eco xcheck_eco bash scripts/xcheck.sh build/eco/rtl build/xcheck_eco
for level in rau_lane_eco rau_eco; do
  start_eco "function_$level" signoff_check "$out/function_$level" "signoff/$level.toml" \
    --only lock,design,bench,coverage,mutants --out "build/signoff/$level.ci"
done
for level in rau_lane_eco rau_eco; do
  start_eco "faults_$level" signoff_check "$out/faults_$level" "signoff/$level.toml" \
    --only faults --out "build/signoff/$level.faults"
done

# Flow of the lane through global placement, and synthesis of the others
start flow make ci-flow synth-rau_seq synth-rau THREADS=4
finish eco_prepare model xcheck function_rau_lane function_rau_seq function_rau faults_rau_lane faults_rau_seq \
  faults_rau xcheck_eco function_rau_lane_eco function_rau_eco faults_rau_lane_eco faults_rau_eco flow

# Constraints and taps of every level, and the lane's floorplan
if [ -f build/rau_lane/place.odb ]; then
  start early_rau_lane signoff_check "$out/early_rau_lane" signoff/rau_lane.toml --early build/rau_lane/place.odb
  start floorplan python3 scripts/check_floorplan.py rau_lane build/rau_lane/place.odb
  start floorplan_fault bash scripts/check_floorplan_bad.sh
fi
start early_rau_seq signoff_check "$out/early_rau_seq" signoff/rau_seq.toml --early build/rau_seq/synth/rau_seq.v
start early_rau signoff_check "$out/early_rau" signoff/rau.toml --early build/rau/synth/rau.v
finish early_rau_lane floorplan floorplan_fault early_rau_seq early_rau

echo "ci: ${failures[*]:-no failures}, $SECONDS s in all"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

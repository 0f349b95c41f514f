#!/usr/bin/env bash
# Murphi model runs of the sequencing protocol
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
build=$root/build/murphi
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "FAIL: no C compiler (cc)" >&2
  exit 1
fi
mkdir -p "$build"
failures=0

# Run one configuration. The expected outcome is "pass" or the text of the
# assertion that must fail, so that a check is seen to fire.
run() {
  local name=$1 model=$2 expect=$3 edits=$4
  local source=$build/$name.m log=$build/$name.log
  echo "== $name ($model, expect: $expect)"
  sed "$edits" "$models/$model.m" > "$source"
  if ! rumur --quiet --threads 4 --value-type int32_t --output "$build/$name.c" "$source"; then
    echo "FAIL: $name: rumur could not translate the model"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL: $name: the verifier did not compile"
    failures=$((failures + 1))
    return
  fi
  local start=$SECONDS status
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E "^[[:space:]]*[0-9]+ states," "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: timed out after $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS: $name: $states ($seconds s)"
    else
      echo "FAIL: $name: $(grep -m1 -A1 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
      echo "      see $log"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS: $name: counterexample found as expected, \"$expect\" ($states, $seconds s)"
    else
      echo "FAIL: $name: the expected counterexample \"$expect\" was not found"
      echo "      see $log"
      failures=$((failures + 1))
    fi
  fi
}

# message model
run messages messages pass ""
run messages_overtake messages "history write lands on another request" \
  "s/OVERTAKE_LIMIT : 7;/OVERTAKE_LIMIT : 8;/"
run messages_reset_early messages "history write to a slot that awaits nothing" \
  "s/HISTORY_DRAIN : 1;/HISTORY_DRAIN : 0;/"

# pipeline model, sequencer and lane checked apart
run pipeline_sequencer pipeline pass "s/CHECK_LANE : 1;/CHECK_LANE : 0;/"
run pipeline_lane pipeline pass "s/CHECK_SEQUENCER : 1;/CHECK_SEQUENCER : 0;/"
run pipeline_short_forward pipeline "classify uses a stale expected number" \
  "s/CHECK_LANE : 1;/CHECK_LANE : 0;/; s/FORWARD_DEPTH : 3;/FORWARD_DEPTH : 2;/"
run pipeline_no_refresh pipeline "returned old value differs from release order" \
  "s/CHECK_SEQUENCER : 1;/CHECK_SEQUENCER : 0;/; s/TABLE_REFRESH : 1;/TABLE_REFRESH : 0;/"

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: every run gave its expected result"

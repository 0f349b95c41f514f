#!/usr/bin/env bash
# Whole sign-off of every level

set -uo pipefail
cd "$(dirname "$0")/.."

failures=()
mkdir -p build/signoff

# Run the sign-off command on each level, partitions first
for level in rau_lane rau_seq rau; do
  echo "signoff: $level"

  # Stop the top without its partitions' runs
  # The command's drop analysis counts a partition at 0 W when it finds no
  # run of it under build/signoff, and says nothing.
  if [ "$level" = rau ]; then
    missing=0
    for partition in rau_lane rau_seq; do
      if [ ! -s "build/signoff/$partition/report.json" ]; then
        echo "signoff: build/signoff/$partition/report.json is missing, so the top's drop would leave out $partition's power"
        missing=1
      fi
    done
    if [ $missing = 1 ]; then
      failures+=("$level")
      continue
    fi
  fi

  signoff run "signoff/$level.toml" --out "build/signoff/$level" 2>&1 | tee "build/signoff/$level.log" | tail -n 40
  verdict=$(tail -n 1 "build/signoff/$level.log")
  echo "signoff: $level $verdict"
  case "$verdict" in
    *"SIGNOFF PASS"*) ;;
    *) failures+=("$level") ;;
  esac
done

# Run the project's own checks
if [ -f scripts/checks.mk ]; then
  echo "signoff: own checks"
  make -k checks || failures+=("checks")
else
  echo "signoff: scripts/checks.mk is missing"
  failures+=("checks")
fi

echo "signoff: not passed: ${failures[*]:-nothing}"
[ ${#failures[@]} = 0 ]

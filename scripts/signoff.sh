#!/usr/bin/env bash
# Whole sign-off of every level and of the ECO

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
failures=()
mkdir -p build/signoff

# Sign off one configuration into build/signoff/NAME
# The arguments after the name are the partitions of a top. The command's
# drop analysis counts a partition at 0 W when it finds no run of it, and
# says nothing, so a top is not run while a partition's report is missing.
sign_off() {
  local name=$1
  shift
  local partition verdict missing=0
  echo "signoff: $name"

  for partition in "$@"; do
    if [ ! -s "build/signoff/$partition/report.json" ]; then
      echo "signoff: build/signoff/$partition/report.json is missing, so $name's drop would leave out $partition's power"
      missing=1
    fi
  done
  if [ $missing = 1 ]; then
    failures+=("$name")
    return
  fi

  signoff run "signoff/$name.toml" --out "build/signoff/$name" -j "$threads" 2>&1 | tee "build/signoff/$name.log" | tail -n 40
  verdict=$(tail -n 1 "build/signoff/$name.log")
  echo "signoff: $name $verdict"
  case "$verdict" in
    *"SIGNOFF PASS"*) ;;
    *) failures+=("$name") ;;
  esac
}

# Skip a configuration whose build failed
# Its report from an earlier run is removed, so that no top's guard takes it
# for a run of this build.
skip() {
  echo "signoff: $1 not run, because $2 failed"
  rm -f "build/signoff/$1/report.json"
  failures+=("$1")
}

# Sign off the frozen levels, partitions first
sign_off rau_lane
sign_off rau_seq
sign_off rau rau_lane rau_seq

# Run the project's own checks
if [ -f scripts/checks.mk ]; then
  echo "signoff: own checks"
  make -k checks || failures+=("checks")
else
  echo "signoff: scripts/checks.mk is missing"
  failures+=("checks")
fi

# Build and sign off the lane's ECO on the frozen lane
echo "signoff: eco-rau_lane"
lane_built=0
if make --no-print-directory eco-rau_lane THREADS="$threads"; then
  lane_built=1
  sign_off rau_lane_eco
else
  failures+=("eco-rau_lane")
  skip rau_lane_eco eco-rau_lane
fi

# Build and sign off the top's ECO on the routed frozen top
# Without the lane's ECO, make would start that stage again for the top's
# views, so the top waits for it.
echo "signoff: eco-rau_top"
if [ $lane_built = 0 ]; then
  skip rau_eco eco-rau_lane
elif make --no-print-directory eco-rau_top THREADS="$threads"; then
  sign_off rau_eco rau_lane_eco rau_seq
else
  failures+=("eco-rau_top")
  skip rau_eco eco-rau_top
fi

# Run the project's own checks on the ECO
echo "signoff: eco-checks"
make --no-print-directory eco-checks THREADS="$threads" || failures+=("eco-checks")

echo "signoff: not passed: ${failures[*]:-nothing}"
[ ${#failures[@]} = 0 ]

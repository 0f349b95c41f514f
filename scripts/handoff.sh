#!/bin/bash
# Hand-off set of one level
#
#   scripts/handoff.sh NAME LEVEL FROM
#
# Writes build/handoff/NAME from the final database of LEVEL in the build
# folder FROM. At the top, HANDOFF_PARTITIONS gives each partition's build
# folder for flat timing (default "rau_seq=build/rau_seq
# rau_lane=build/rau_lane").
set -euo pipefail
name=$1
level=$2
from=${3%/}
threads=${THREADS:-4}
corners="SS FF TT"
modes="func shift"
out=build/handoff/$name
work=$out.partial
logs=build/handoff/logs/$name
echo "handoff: $name ($level) from $from into $out"

# Check the inputs
partitions=()
required=(final.odb final.v $level.spef reports/place/scan_chains.txt)
if [ "$level" = rau ]; then
  required+=(final.gds reports/floorplan/bumps.txt)
  read -r -a partitions <<<"${HANDOFF_PARTITIONS:-rau_seq=build/rau_seq rau_lane=build/rau_lane}"
else
  required+=($level.lef)
fi
missing=0
for file in "${required[@]}"; do
  if [ ! -s "$from/$file" ]; then
    echo "handoff: $name: missing $from/$file"
    missing=1
  fi
done
for partition in "${partitions[@]}"; do
  for file in final.v ${partition%%=*}.spef; do
    if [ ! -s "${partition#*=}/$file" ]; then
      echo "handoff: $name: missing ${partition#*=}/$file"
      missing=1
    fi
  done
done
[ $missing = 0 ] || exit 1

# Compare every stage's stamp with its inputs as they stand
# Nothing is rebuilt here. A stale stamp means that make would run the
# stage again, so the set would not match the flow as committed.
echo "handoff: checking the stamps in $from"
tools=("openroad=$(openroad -version)" "yosys=$(yosys -V)")
stale=()
for stamp in "$from"/synth/*.stamp "$from"/*.stamp; do
  [ -f "$stamp" ] || continue
  while read -r hash file; do
    if [ ! -f "$file" ] || [ "$(sha256sum <"$file" | cut -c1-64)" != "$hash" ]; then
      stale+=("$file changed since ${stamp#$from/}")
    fi
  done < <(grep -E '^[0-9a-f]{64}  ' "$stamp")
  for setting in "${tools[@]}"; do
    tool=${setting%%=*}
    recorded=$(grep -m1 "^$tool=" "$stamp" | sed 's/ *$//' || true)
    if [ -n "$recorded" ] && [ "$recorded" != "$(sed 's/ *$//' <<<"$setting")" ]; then
      stale+=("$tool version differs from ${stamp#$from/}")
    fi
  done
  result=${stamp%.stamp}.odb
  [ "${stamp%/*}" = "$from/synth" ] && result=${stamp%.stamp}.v
  if [ -f "$result" ] && [ ! "$result" -nt "$stamp" ]; then
    stale+=("${result#$from/} older than its stamp")
  fi
done
if [ ${#stale[@]} = 0 ]; then
  stamps="current"
else
  stamps="stale (${#stale[@]}): $(printf '%s; ' "${stale[@]}" | sed 's/; $//')"
fi
echo "handoff: stamps $stamps"

rm -rf "$work" "$logs"
mkdir -p "$work" "$logs"
declare -A stage

# Copy a view that the flow wrote
take() {
  cp "$from/$1" "$work/$2"
  stage[$2]=$3
  echo "handoff: $2 from $from/$1"
}

# Take the views of the finish stage
take final.v $level.v finish
take reports/place/scan_chains.txt ${level}_scan_chains.txt place
if [ "$level" = rau ]; then
  take final.gds $level.gds finish
  take reports/floorplan/bumps.txt ${level}_bumps.txt floorplan
else
  take $level.lef $level.lef finish
fi

# Give each corner the one extraction
# The kit's extraction rules hold a single process corner, so the corners'
# files hold the same parasitics.
for corner in $corners; do
  take $level.spef ${level}_$corner.spef finish
done

# Write each partition corner's Liberty that the source lacks
# Each corner is written by an openroad run of its own, as in the finish
# stage.
if [ "$level" != rau ]; then
  for corner in $corners; do
    if [ -s "$from/${level}_$corner.lib" ]; then
      take ${level}_$corner.lib ${level}_$corner.lib finish
      continue
    fi
    views=build/handoff/views/$name
    rm -rf "$views"
    mkdir -p "$views"
    ln -s "$(realpath "$from/final.odb")" "$views/final.odb"
    ln -s "$(realpath "$from/$level.spef")" "$views/$level.spef"
    echo "handoff: writing ${level}_$corner.lib (log in $logs/view_$corner.log)"
    FLOW_LEVEL=$level FLOW_BUILD=$views FLOW_CORNERS=$corner THREADS=$threads \
      openroad -no_init -exit -threads "$threads" flow/lib/timing_view.tcl >"$logs/view_$corner.log" 2>&1 \
      || { tail -n 20 "$logs/view_$corner.log"; exit 1; }
    mv "$views/${level}_$corner.lib" "$work/"
    stage[${level}_$corner.lib]=handoff
  done
fi

# Write the budget constraints of each mode and corner, and the clock
for mode in $modes; do
  for corner in $corners; do
    log=$logs/${mode}_$corner.log
    echo "handoff: writing ${level}_${mode}_$corner.sdc (log in $log)"
    FLOW_LEVEL=$level FLOW_BUILD=$from FLOW_CORNERS=$corner HANDOFF_MODE=$mode HANDOFF_OUT=$work \
      THREADS=$threads openroad -no_init -exit -threads "$threads" scripts/handoff.tcl >"$log" 2>&1 \
      || { tail -n 20 "$log"; exit 1; }
    stage[${level}_${mode}_$corner.sdc]=handoff
  done
done
for corner in $corners; do
  cat "$work/${level}_clock_$corner.rpt"
  rm "$work/${level}_clock_$corner.rpt"
done >"$work/${level}_clock.rpt"
stage[${level}_clock.rpt]=handoff

# Time the top flat with every partition's netlist and parasitics
# A run that misses is recorded, and one that can't be judged stops the
# hand-off.
flat=()
if [ "$level" = rau ]; then
  export CHECK_NETLIST_rau=$from/final.v CHECK_SPEF_rau=$from/rau.spef
  for partition in "${partitions[@]}"; do
    export CHECK_NETLIST_${partition%%=*}=${partition#*=}/final.v
    export CHECK_SPEF_${partition%%=*}=${partition#*=}/${partition%%=*}.spef
  done
  echo "handoff: flat timing (log in $logs/flat.log)"
  bash scripts/flat_timing.sh rau >"$logs/flat.log" 2>&1 || true
  mkdir -p "$work/flat"
  for mode in $modes; do
    for corner in SS FF; do
      check=$([ $corner = SS ] && echo setup || echo hold)
      line=$(grep -E "^(PASS|FAIL) flat rau $mode $corner: $check $mode at $corner: WNS" "$logs/flat.log" || true)
      if [ -z "$line" ]; then
        grep -E '^(flat:|PASS|FAIL)' "$logs/flat.log" || tail -n 20 "$logs/flat.log"
        echo "handoff: $name: flat timing of $mode at $corner was not judged"
        exit 1
      fi
      echo "handoff: $line"
      flat+=("$line")
      for file in rau_${mode}_${corner}_$check.rpt rau_${mode}_$corner.log; do
        cp "build/checks/flat/$file" "$work/flat/$file"
        stage[flat/$file]="flat timing"
      done
    done
  done
fi

# List every file with its size, hash and stage
commit=$(git rev-parse HEAD)
git diff --quiet HEAD || commit="$commit with local changes"
{
  echo "# hand-off $name of $level from $from"
  echo "# commit $commit"
  echo "# tools ${tools[*]}"
  echo "# stamps $stamps"
  for line in "${flat[@]}"; do
    echo "# $line"
  done
  printf '%-32s %12s  %-64s  %s\n' file bytes sha256 stage
  (cd "$work" && find . -type f | sed 's|^\./||' | LC_ALL=C sort) | while read -r file; do
    if [ -z "${stage[$file]:-}" ]; then
      echo "handoff: $name: no stage recorded for $file" >&2
      exit 1
    fi
    printf '%-32s %12s  %s  %s\n' "$file" "$(stat -c %s "$work/$file")" \
      "$(sha256sum <"$work/$file" | cut -c1-64)" "${stage[$file]}"
  done
} >"$out.manifest"
mv "$out.manifest" "$work/manifest.txt"

rm -rf "$out"
mv "$work" "$out"
echo "handoff: $name: $(find "$out" -type f ! -name manifest.txt | wc -l) files in $out, listed in $out/manifest.txt"

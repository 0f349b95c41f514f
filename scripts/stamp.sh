#!/bin/bash
# Content stamp of a build step's inputs
#
#   scripts/stamp.sh STAMP [NAME=VALUE ...] -- FILE ...
#
# STAMP gets the settings and the SHA-256 of every file. It is rewritten only
# when that text changes, so its date moves only when an input's content or a
# setting does, and make rebuilds the step's result only then.
set -euo pipefail

stamp=$1
shift
settings=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  settings+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stamp: $stamp: missing -- before the file list" >&2
  exit 2
fi
shift

# Hash the inputs
mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT
{
  for setting in "${settings[@]}"; do
    echo "$setting"
  done
  printf '%s\n' "$@" | LC_ALL=C sort -u | while read -r file; do
    sha256sum -- "$file"
  done
} >"$fresh"

# Replace the stamp only on a change
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
  exit 0
fi
if [ -f "$stamp" ]; then
  changed=$({ diff "$stamp" "$fresh" || true; } | sed -n 's/^[<>] \([0-9a-f]\{64\}  \)\{0,1\}//p' | sort -u | tr '\n' ' ')
  echo "stamp: $stamp: changed $changed"
fi
mv "$fresh" "$stamp"
trap - EXIT

#!/bin/bash
# Four-state reset check of the top level in Icarus
#
# Usage: scripts/xcheck.sh [RTL_DIR [OUT_DIR]]
# RTL_DIR holds the RTL of every level (default rtl), and OUT_DIR takes the
# logs (default build/xcheck).

set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=${2:-build/xcheck}
mkdir -p "$out"
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the inputs
for tool in iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "XCHECK FAIL: $tool is not on PATH"
    exit 1
  fi
done
if [ ! -f "$cell_models" ]; then
  echo "XCHECK FAIL: no ASAP7 cell models at $cell_models"
  exit 1
fi
sources=$(ls "$rtl_dir"/*.v 2>/dev/null)
if [ -z "$sources" ]; then
  echo "XCHECK FAIL: no RTL in $rtl_dir"
  exit 1
fi

# Compile the top, the macro models and the clock gate cell
echo "xcheck: compiling $(echo $sources | wc -w) RTL files from $rtl_dir with Icarus"
if ! iverilog -g2005 -o "$out/xcheck.vvp" -s rau_xcheck_tb tb/rau_xcheck_tb.v $sources \
    sim/macros/*.v "$cell_models" >"$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
  echo "XCHECK FAIL: compile error"
  exit 1
fi

# Simulate from an all-unknown start
echo "xcheck: simulating"
timeout 300 vvp -n "$out/xcheck.vvp" >"$out/xcheck.log" 2>&1
status=$?
grep -v '^VCD' "$out/xcheck.log" | grep -v '\$finish called'
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulation exited with $status"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  grep -q '^XCHECK FAIL' "$out/xcheck.log" || echo "XCHECK FAIL: no verdict from the simulation"
  exit 1
fi
exit 0

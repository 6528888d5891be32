#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)

# An optional argument names another tree with rtl/ and models/, such as a
# copy with a fault put in to show that the check fails.
source_root=$(cd "${1:-$repo}" && pwd)
work=${XCHECK_DIR:-$repo/build/xcheck}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [[ ! -f $kit_cells ]]; then
  echo "kit cell model $kit_cells not found"
  echo "XCHECK FAIL"
  exit 1
fi

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/designs/bse_top.json")
mkdir -p "$work"

# COMPILE
# The bench comes first so that its timescale also covers the RTL.
sources=("$repo/tests/four_state/reset_xcheck_tb.sv")
sources+=("${rtl[@]/#/$source_root/}")
sources+=("$source_root"/models/*.sv "$kit_cells")
if ! iverilog -g2012 -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XCHECK FAIL"
  exit 1
fi

# SIMULATE
# A bench that stops without a verdict also fails.
vvp -n "$work/reset_xcheck.vvp" | tee "$work/run.log"
grep -q '^XCHECK PASS$' "$work/run.log"

#!/bin/bash
# Builds and runs the selectivity loop measurement under build/loop
set -euo pipefail
cd "$(dirname "$0")/../.."
# LOOP_DESIGN picks another design.json, such as the ECO's patched copy
design=${LOOP_DESIGN:-design.json}
out=${LOOP_OUT:-build/loop}
mkdir -p "$out"

# The kit's SRAM model ORs a write into the old word, so the run uses a corrected copy.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v"

files=$(python3 -c "import json, sys; print(' '.join(f for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('/bfp_pll.sv')))" "$design")
rtl=$(dirname "${files%% *}")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -y "$rtl" --top-module loop_tb -Mdir "$out/obj" \
  $files views/bfp_pll_model.sv "$out/fakeram_256x64.v" tests/loop/ICGx1_ASAP7_75t_R.sv tests/loop/loop_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/Vloop_tb" "$@" | tee "$out/loop.log"
grep -q '^LOOP PASS' "$out/loop.log"

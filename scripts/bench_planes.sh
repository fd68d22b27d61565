#!/usr/bin/env bash
# Bench runs at another plane count: bench_planes.sh PLANES [RTL folder] run ...
set -euo pipefail
cd "$(dirname "$0")/.."
planes="$1"
rtl="${2:-rtl}"
shift 2 || true
runs=("${@:-program_short}")
work="build/bench_planes/${planes}_$(echo "$rtl" | tr '/' '_')"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
mkdir -p "$work/rtl"

# The bench sets no parameter of the block, so a copy of its RTL takes the plane count as default
cp "$rtl"/*.sv "$work/rtl/"
sed -i "s/parameter int NUM_PLANES = 8$/parameter int NUM_PLANES = $planes/" "$work/rtl/sapote_nfe.sv"
grep -q "parameter int NUM_PLANES = $planes$" "$work/rtl/sapote_nfe.sv" || { echo "NUM_PLANES not set in the copy"; exit 1; }
design=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$work/rtl/', 1) for f in json.load(open('design.json'))['files']))")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -j "${NUM_CORES:-8}" --Mdir "$work/obj" --top-module sapote_nfe_tb \
  -GNUM_PLANES="$planes" -o bench -I"$work/rtl" -Itb "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" $design \
  tb/nfe_tb_pkg.sv tb/nfe_tb_apb.sv tb/nfe_tb_dram.sv tb/nfe_tb_nand.sv tb/sapote_nfe_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  "$work/obj/bench" "+test=$run" > "$work/$run.log" 2>&1 || true
  grep "^ERROR" "$work/$run.log" | head -5 || true
  if grep -qx "BENCH PASS" "$work/$run.log" && ! grep -q "^ERROR" "$work/$run.log"; then
    echo "PASS $run at $planes planes"
  else
    echo "FAIL $run at $planes planes"
    status=1
  fi
done
exit $status

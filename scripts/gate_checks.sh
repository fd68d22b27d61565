#!/usr/bin/env bash
# Bench runs with the root clock gate checks: gate_checks.sh [RTL folder] [run ...]
set -euo pipefail
cd "$(dirname "$0")/.."
rtl="${1:-rtl}"
shift || true
runs=("${@:-gating}")
work="build/gate_checks/$(echo "$rtl" | tr '/' '_')"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
design=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= -DNFE_TB_GATE_CHECKS --timescale 1ns/1ps -j 4 --Mdir "$work/obj" --top-module sapote_nfe_tb -o bench \
  -I"$rtl" -Itb "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" $design \
  tb/nfe_tb_pkg.sv tb/nfe_tb_apb.sv tb/nfe_tb_dram.sv tb/nfe_tb_nand.sv tb/nfe_tb_gate_probe.sv tb/nfe_tb_gates.sv \
  tb/sapote_nfe_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  "$work/obj/bench" "+test=$run" > "$work/$run.log" 2>&1 || true
  grep "^ERROR" "$work/$run.log" | head -5 || true
  if grep -qx "BENCH PASS" "$work/$run.log" && ! grep -q "^ERROR" "$work/$run.log"; then
    echo "PASS $run"
  else
    echo "FAIL $run"
    status=1
  fi
done
exit $status

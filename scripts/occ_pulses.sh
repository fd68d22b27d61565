#!/usr/bin/env bash
# Clock controller pulse count in RTL simulation: occ_pulses.sh [RTL folder]
set -euo pipefail
cd "$(dirname "$0")/.."
rtl="${1:-rtl}"
work="build/occ/$(echo "$rtl" | tr '/' '_')"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -j 2 --Mdir "$work/obj" --top-module nfe_occ_tb -o occ_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$rtl/nfe_pkg.sv" "$rtl/nfe_sync.sv" "$rtl/nfe_clock_gate.sv" "$rtl/nfe_clock_mux.sv" \
  "$rtl/nfe_reset_sync.sv" "$rtl/nfe_occ.sv" "$rtl/nfe_wake.sv" tests/occ/nfe_occ_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/occ_tb" | tee "$work/run.log"
grep -qx "BENCH PASS" "$work/run.log" && ! grep -q "^ERROR" "$work/run.log"

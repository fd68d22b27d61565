#!/usr/bin/env bash
# Clock controller pulse count on a sapote_nfe netlist: occ_netlist.sh NETLIST
set -euo pipefail
netlist="$(realpath "${1:?usage: occ_netlist.sh NETLIST}")"
cd "$(dirname "$0")/.."
work="build/netsim/occ/$(basename "$netlist" .v)"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
rm -rf "$work"
mkdir -p "$work"

# Controller outputs
# Each output is the X pin of the controller's clock mux, which keeps its RTL instance name.
probe() {
  local name
  name=$(grep -oE "sky130_fd_sc_hd__mux2_[0-9]+ +\\\\?[^ ]*u_$1_occ[./]u_$2_mux[^ ]*" "$netlist" | awk '{print $2; exit}' || true)
  if [ -z "$name" ]; then
    echo "OCC FAIL no clock mux u_$1_occ.u_$2_mux in the netlist"
    exit 1
  fi
  echo "\`define $3 dut.$name .X" >> "$work/occ_probes.vh"
}
probe core gated CORE_GATED
probe core free CORE_FREE
probe nand gated NAND_GATED
probe nand free NAND_FREE
cat "$work/occ_probes.vh"

# SRAM model
# The kit's model reads its memory array before declaring it, which Icarus rejects. We compile a
# copy with the declaration moved up and the per-access messages off.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' -e '/^  reg  csb0_reg;/i reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
  -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram_model.v"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/sram_model.v")" -eq 1 ] || { echo "OCC FAIL SRAM model not as expected"; exit 1; }

# Simulation
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$work" -s nfe_occ_netlist_tb -o "$work/occ.vvp" \
  "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$work/sram_model.v" \
  "$netlist" tests/occ/nfe_occ_netlist_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "OCC FAIL netlist does not compile"; exit 1; }

vvp -n "$work/occ.vvp" > "$work/run.log" 2>&1 || true
grep -E "^(ok|OCC)" "$work/run.log" || { tail -20 "$work/run.log"; echo "OCC FAIL simulation gave no result"; exit 1; }
grep -qx "OCC PASS" "$work/run.log" && ! grep -q "^OCC FAIL" "$work/run.log"

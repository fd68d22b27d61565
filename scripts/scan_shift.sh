#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist: scan_shift.sh NETLIST
set -euo pipefail
netlist="$(realpath "${1:?usage: scan_shift.sh NETLIST}")"
cd "$(dirname "$0")/.."
work="build/netsim/scan/$(basename "$netlist" .v)"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
rm -rf "$work"
mkdir -p "$work"

# Chains
yosys -q -l "$work/flatten.log" -p "
  read_liberty -lib $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_verilog -lib $sram
  read_verilog $netlist
  hierarchy -top sapote_nfe
  setattr -mod -unset keep_hierarchy
  flatten
  clean
  write_json -compat-int $work/netlist.json" \
  || { tail -5 "$work/flatten.log"; echo "SCAN FAIL netlist does not read"; exit 1; }
traced=yes
python3 tests/scan/scan_chains.py "$work/netlist.json" --out "$work" > "$work/chains.log" || traced=no
rm -f "$work/netlist.json"
cat "$work/chains.log"
[ "$traced" = yes ] || exit 1

# SRAM model
# The kit's model reads its memory array before declaring it, which Icarus rejects. We compile a
# copy with the declaration moved up and the per-access messages off.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' -e '/^  reg  csb0_reg;/i reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
  -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram_model.v"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/sram_model.v")" -eq 1 ] || { echo "SCAN FAIL SRAM model not as expected"; exit 1; }

# Shift
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s nfe_scan_tb -o "$work/scan.vvp" \
  "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$work/sram_model.v" \
  "$netlist" tests/scan/nfe_scan_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "SCAN FAIL netlist does not compile"; exit 1; }

vvp -n "$work/scan.vvp" +chains="$work" +cycles="$(cat "$work/shift_cycles.txt")" > "$work/shift.log" 2>&1 || true
grep -E "^(chain|SCAN)" "$work/shift.log" || { tail -20 "$work/shift.log"; echo "SCAN FAIL simulation gave no result"; exit 1; }

# Resets in shift
# The same netlist with core_rst_n pulsed low in one shift cycle must fail on the reset check.
vvp -n "$work/scan.vvp" +chains="$work" +cycles=64 +reset_pulse=32 > "$work/reset_case.log" 2>&1 || true
if grep -q "^SCAN FAIL reset asserted in shift" "$work/reset_case.log"; then
  echo "reset case: a reset pulse in shift is reported"
else
  tail -5 "$work/reset_case.log"
  echo "SCAN FAIL a reset pulse in shift went unreported"
  exit 1
fi
grep -q "^SCAN PASS" "$work/shift.log" && ! grep -q "^SCAN FAIL" "$work/shift.log"

#!/usr/bin/env bash
# Four-state reset check in Icarus: xcheck.sh [copy of the project holding rtl/]
set -euo pipefail
cd "$(dirname "$0")/.."
root="${1:-.}"
work="build/xcheck/$(echo "$root" | tr '/.' '__')"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
mkdir -p "$work"

# Icarus needs the SRAM model's memory declared before its first use, so a
# run-time copy moves it up and turns the access messages off.
python3 - "$sram" "$work/sram_model.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
declaration = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
assert declaration in text, "SRAM model layout changed"
text = text.replace(declaration, "")
text = text.replace("  reg  csb0_reg;", "  " + declaration + "\n  reg  csb0_reg;", 1)
text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
open(sys.argv[2], "w").write(text)
PY

# Icarus cannot elaborate the host engine's variable selects into arrays of packed words, so
# Yosys elaborates the RTL first and writes it as plain Verilog. Its processes become the same
# registers, resets and multiplexers, and the kit's cells and the SRAM stay black boxes.
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$root")
printf '%s\n' '(* blackbox *)' \
  'module sky130_sram_2kbyte_1rw1r_32x512_8(clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);' \
  '  input clk0, csb0, web0, clk1, csb1;' \
  '  input [3:0] wmask0;' \
  '  input [8:0] addr0, addr1;' \
  '  input [31:0] din0;' \
  '  output [31:0] dout0, dout1;' \
  'endmodule' > "$work/sram_box.v"
printf '%s\n' 'yosys -import' \
  "read_liberty -lib $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
  "read_verilog -lib $work/sram_box.v" \
  "read_slang $rtl" \
  'hierarchy -check -top sapote_nfe' \
  'yosys proc' \
  'bwmuxmap' \
  'opt_clean' \
  "write_verilog -noattr $work/sapote_nfe_elaborated.v" > "$work/elaborate.tcl"
yosys -c "$work/elaborate.tcl" > "$work/elaborate.log" 2>&1 || { tail -n 20 "$work/elaborate.log"; exit 1; }
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s nfe_xcheck_tb -o "$work/xcheck.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "$work/sapote_nfe_elaborated.v" tests/xcheck/nfe_xcheck_tb.sv \
  2> "$work/compile.log" || { grep -v "sorry: constant selects" "$work/compile.log" | head -20; exit 1; }
vvp -n "$work/xcheck.vvp" | tee "$work/run.log"
grep -qx "XCHECK PASS" "$work/run.log"

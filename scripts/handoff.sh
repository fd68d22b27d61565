#!/usr/bin/env bash
# Hand-off views of the final layout: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
set -euo pipefail
cd "$(dirname "$0")/.."
results="${1:-build/flow/results/sky130hd/sapote_nfe/base}"
out=build/handoff
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"
sram_liberty=build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
rm -rf "$out"
mkdir -p "$out/logs"

for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  [ -f "$results/$file" ] || { echo "HANDOFF FAIL no $results/$file"; exit 1; }
done
cp "$results/6_final.gds" "$out/sapote_nfe.gds"
cp "$results/6_final.v" "$out/sapote_nfe.v"
cp "$results/6_final.spef" "$out/sapote_nfe.spef"

view() {
  local name=$1
  shift
  if ! env HANDOFF_RESULTS="$results" HANDOFF_OUT="$out" HANDOFF_VIEW="$name" "$@" \
      openroad -no_init -exit flow/handoff/views.tcl > "$out/logs/$name.log" 2>&1; then
    tail -5 "$out/logs/$name.log"
    echo "HANDOFF FAIL $name"
    exit 1
  fi
}

view lef
for mode in func shift capture; do
  view "sdc_$mode" HANDOFF_LIBERTY="$cells/sky130_fd_sc_hd__tt_025C_1v80.lib $sram_liberty"
done
# Timing models use sign-off's extraction of each corner where a sign-off run has left one, and
# otherwise the flow's single SPEF, which the log then names.
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  spef="$results/6_final.spef"
  if [ -f "build/signoff/sapote_nfe/parasitics/$corner.spef" ]; then
    spef="build/signoff/sapote_nfe/parasitics/$corner.spef"
    cp "$spef" "$out/sapote_nfe_$corner.spef"
  fi
  echo "lib_$corner: parasitics from $spef" >> "$out/logs/parasitics.txt"
  view "lib_$corner" HANDOFF_CORNER="$corner" HANDOFF_SPEF="$spef" HANDOFF_LIBERTY="$cells/sky130_fd_sc_hd__$corner.lib $sram_liberty"
done
cat "$out/logs/parasitics.txt"

ls -l "$out"
echo "HANDOFF PASS"

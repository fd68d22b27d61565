#!/usr/bin/env bash
# Clock insertion, skew and tree slew per corner and mode: clock_figures.sh [database] [case.tcl]
set -euo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/sky130hd/sapote_nfe/base
database="${1:-$results/6_final.odb}"
case_script="${2:-}"
work="build/clkpow/clock_figures/$(basename "$database" .odb)${case_script:+_$(basename "$case_script" .tcl)}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"
sram_liberty=build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$database" ]; then
  echo "ERROR no database $database"
  echo "CLOCK FAIL"
  exit 1
fi

# Parasitics
# A SPEF for the corner comes first, then the one SPEF that the flow writes. Without either the
# sessions estimate them from placement, and the output says so.
spef_for() {
  local stem="${database%.odb}"
  for spef in "${stem}_$1.spef" "$stem.spef"; do
    if [ -f "$spef" ]; then
      echo "$spef"
      return
    fi
  done
}

# One session per corner and mode, three at a time
declare -A liberty=(
  [slow]="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_liberty"
  [fast]="$cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_liberty"
)
start=$SECONDS
for corner in slow fast; do
  for mode in func shift capture; do
    CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_WORK="$work" CLOCK_DATABASE="$database" \
      CLOCK_LIBERTY="${liberty[$corner]}" CLOCK_SPEF="$(spef_for $corner)" CLOCK_CASE="$case_script" \
      openroad -no_init -no_splash -threads 1 -exit scripts/clock_figures.tcl > "$work/$corner.$mode.log" 2>&1 &
  done
  wait
done

# Figures
echo "Clock figures of $database, $((SECONDS - start)) s"
grep -h "^CASE " "$work/slow.func.log" || true
for corner in slow fast; do
  for mode in func shift capture; do
    sed -n 's/^FIGURES //p' "$work/$corner.$mode.log"
  done
done
echo "Insertion (at most 3.5 ns) and skew (at most 0.6 ns) are judged in func and capture only."
echo "Slew is judged at every clock-tree pin in every mode. Arrivals are late ones with the SDC's"
echo "derates. SRAM clock pins load the tree through the typical-only SRAM model, an estimate."
printf "%-5s %-8s %-21s %6s %9s %6s %6s  %s\n" corner mode clock sinks insertion skew slew result
failed=0
for corner in slow fast; do
  for mode in func shift capture; do
    log="$work/$corner.$mode.log"
    if ! grep -q "^CLOCKLINE " "$log"; then
      echo "$corner $mode: session gave no figures, see $log"
      tail -5 "$log"
      failed=1
      continue
    fi
    grep "^CLOCKLINE " "$log" | sed 's/^CLOCKLINE //'
    grep -h "^NOTE " "$log" || true
    if grep -q "^CLOCKLINE .* FAIL " "$log"; then
      failed=1
    fi
  done
done

if [ "$failed" -eq 0 ]; then
  echo "CLOCK PASS"
else
  echo "CLOCK FAIL"
  exit 1
fi

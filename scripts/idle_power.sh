#!/usr/bin/env bash
# Standard-cell power of the idle run against the workload run, on a netlist: idle_power.sh [netlist [spef]]
set -euo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/sky130hd/sapote_nfe/base
netlist="${1:-$results/6_final.v}"
work="build/clkpow/idle_power/$(basename "$netlist" .v)"
sram=sky130_sram_2kbyte_1rw1r_32x512_8
limit_pct=14
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
  echo "ERROR no netlist $netlist"
  echo "POWER FAIL"
  exit 1
fi

# Cell models
# Yosys builds them from the Liberty functions. The clock gates have statetables, which it
# skips, so their models are written by hand.
yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; write_verilog -noattr $work/cells.v"
# The kit's SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$work/sram_model.v"

# Flat names
# A flat netlist keeps the hierarchy in escaped names (\u_core.u_host_engine/net70664), and the
# SAIF reader cannot find a name that holds its divider. The simulation and the power run read
# copies of the netlist and SPEF in which every "/" of a name is "__".
sed -E ':next; s#(\\[^ /]*)/#\1__#; t next' "$netlist" > "$work/netlist.v"

# Bench on the netlist
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -j "${POWER_JOBS:-4}" --trace-saif --trace-underscore --Mdir "$work/obj" --top-module sapote_nfe_tb -o bench \
  "$work/cells.v" scripts/power/clock_gate_cells.v "$work/sram_model.v" "$work/netlist.v" $bench_files \
  scripts/power/nfe_power_window.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "POWER FAIL"; exit 1; }
echo "Netlist bench built in $((SECONDS - start)) s"

# Activity of one run from the given figure to its end, as the difference of two recordings from time zero
record() {
  local run=$1
  local figure=$2
  "$work/obj/bench" +test=$run +period_ns=$period +saif="$work/$run.whole.saif" > "$work/$run.whole.log" 2>&1 || true
  if ! grep -qx "BENCH PASS" "$work/$run.whole.log"; then
    echo "$run: the bench fails on the netlist" > "$work/$run.status"
    return
  fi
  local from
  local to
  from=$(sed -n "s/^FIGURE $figure \([0-9]*\)$/\1/p" "$work/$run.whole.log")
  to=$(sed -n 's/^FIGURE run_end_ns \([0-9]*\)$/\1/p' "$work/$run.whole.log")
  "$work/obj/bench" +test=$run +period_ns=$period +saif="$work/$run.lead.saif" +stop_ns=$from > "$work/$run.lead.log" 2>&1 || true
  if python3 scripts/power/saif_window.py "$work/$run.whole.saif" "$work/$run.lead.saif" "$work/$run.saif" > "$work/$run.window.log" 2>&1; then
    echo "$run: window $from to $to ns" > "$work/$run.status"
    rm "$work/$run.whole.saif" "$work/$run.lead.saif"
  else
    echo "$run: no window, $(tail -1 "$work/$run.window.log")" > "$work/$run.status"
  fi
}

# The idle window is the bench's own. The workload window opens at the first data-out word and
# holds the two-plane cache reads to the end of the run.
start=$SECONDS
rm -f "$work"/*.status "$work"/*.saif
record idle idle_start_ns &
record workload data_out_start_ns &
wait
echo "Netlist runs recorded in $((SECONDS - start)) s"

# Power at the typical corner
spef="${2:-${netlist%.v}.spef}"
if [ -f "$spef" ]; then
  parasitics="parasitics from $(basename "$spef")"
  sed '/^\*DIVIDER/!{s#\\/#__#g; s#/#__#g}' "$spef" > "$work/parasitics.spef"
  spef="$work/parasitics.spef"
else
  spef=""
  parasitics="no parasitics (pin loads only, no SPEF beside the netlist)"
fi
case "$(basename "$netlist")" in
  [456]_*) clock_tree=1 ;;
  *) clock_tree=0 ;;
esac
for run in idle workload; do
  if [ -f "$work/$run.saif" ]; then
    POWER_RUN=$run POWER_WORK="$work" POWER_NETLIST="$work/netlist.v" POWER_SPEF="$spef" POWER_SAIF="$work/$run.saif" \
      POWER_CLOCK_TREE=$clock_tree POWER_SRAM_LIBERTY="build/flow/macros/${sram}_TT_1p8V_25C.lib" \
      sta -no_init -no_splash -exit scripts/power/idle_power.tcl > "$work/$run.sta.log" 2>&1 &
  fi
done
wait

# Figures
# Report columns are internal, switching, leakage and total power in watts.
echo "Idle power against full load on $netlist at tt_025C_1v80, $parasitics"
printf "%-9s %-26s %10s %16s %12s\n" run window "cells (mW)" "SRAM (mW, est.)" "pins in sim."
failed=0
declare -A cells_mw
for run in idle workload; do
  status=$(cat "$work/$run.status")
  if [ ! -s "$work/$run.power.rpt" ]; then
    echo "$status, no power figure (see $work/$run.sta.log)"
    failed=1
    continue
  fi
  total=$(awk '$1 == "Total" { print $5 * 1000 }' "$work/$run.power.rpt")
  macro=$(awk '$1 == "Macro" { print $5 * 1000 }' "$work/$run.power.rpt")
  share=$(awk '$1 == "saif" { from += $2 } NF == 2 && $2 ~ /^[0-9]+$/ { all += $2 } END { printf "%.1f%%", all ? 100 * from / all : 0 }' "$work/$run.annotation.rpt")
  cells_mw[$run]=$(awk -v total="$total" -v macro="$macro" 'BEGIN { printf "%.3f", total - macro }')
  printf "%-9s %-26s %10s %16.3f %12s\n" $run "${status#*: window }" "${cells_mw[$run]}" "$macro" "$share"
done

if [ "$failed" -eq 0 ]; then
  ratio=$(awk -v idle="${cells_mw[idle]}" -v full="${cells_mw[workload]}" 'BEGIN { printf "%.1f", 100 * idle / full }')
  echo "Idle against full load, standard cells only: $ratio% (limit $limit_pct%)"
  echo "SRAM power rests on the typical-only SRAM model and is left out of both figures."
  if awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio > limit) }'; then
    failed=1
  fi
fi

# Split by branch and cell class
# Dynamic power by class of cell, standard-cell leakage on a line of its own. The sum of the
# standard-cell lines is printed beside the figure above, and the split leaves the verdict alone.
if [ -s "$work/idle.classes.rpt" ] && [ -s "$work/workload.classes.rpt" ]; then
  echo
  echo "Power by branch and cell class at tt_025C_1v80, mW"
  paste -d ' ' "$work/idle.classes.rpt" "$work/workload.classes.rpt" \
    | awk -v idle_cells="${cells_mw[idle]:-0}" -v workload_cells="${cells_mw[workload]:-0}" '
      BEGIN {
        label["clock_tree_free"] = "clock tree: roots and free branches"
        label["clock_tree_load_gates"] = "clock tree: load-enable gates and below"
        label["clock_tree_gated"] = "clock tree: gated branches"
        label["clock_tree_apb"] = "clock tree: APB"
        label["gated_registers"] = "gated-branch registers"
        label["free_registers_gated"] = "free-branch registers, load-enable gate"
        label["free_registers_every_edge"] = "free-branch registers, every edge"
        label["apb_registers"] = "APB domain registers"
        label["other_registers"] = "registers on no functional clock"
        label["other_logic"] = "other logic"
        label["leakage"] = "leakage, standard cells"
        label["sram"] = "SRAMs (estimate)"
        printf "%-42s %7s %9s %9s %13s\n", "class", "cells", "idle", "workload", "share of idle"
      }
      $1 != $4 { print "ERROR class order differs: " $1 " " $4; exit 1 }
      {
        idle = $3 * 1000
        workload = $6 * 1000
        share = ($1 == "sram" || idle_cells == 0) ? "" : sprintf("%.1f%%", 100 * idle / idle_cells)
        if ($1 != "sram") { idle_sum += idle; workload_sum += workload }
        printf "%-42s %7d %9.3f %9.3f %13s\n", label[$1], $2, idle, workload, share
      }
      END {
        printf "%-42s %7s %9.3f %9.3f\n", "standard cells, sum of the lines", "", idle_sum, workload_sum
        printf "%-42s %7s %9.3f %9.3f\n", "standard cells, figure above", "", idle_cells, workload_cells
      }' || echo "No split by class, the class reports differ"
else
  echo "No split by class (see $work/idle.sta.log and $work/workload.sta.log)"
fi

if [ "$failed" -eq 0 ]; then
  echo "POWER PASS"
else
  echo "POWER FAIL"
  exit 1
fi

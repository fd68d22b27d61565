#!/usr/bin/env bash
# Hand-off views of the final layout, each read back once: handoff.sh [RESULTS] | handoff.sh --check DIR [VIEW...]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
sram=sky130_sram_2kbyte_1rw1r_32x512_8
export HANDOFF_SRAM_LIBERTY="$root/build/flow/macros/${sram}_TT_1p8V_25C.lib"
export HANDOFF_TECH_LEF="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd"
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift capture"
jobs_max=${HANDOFF_JOBS:-2}

# Jobs
# Each job logs to logs/NAME.log and leaves logs/NAME.fail when it fails. At most jobs_max
# run at once, since each OpenROAD session holds the whole layout.
start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  ( "$@" > "$out/logs/$name.log" 2>&1 || touch "$out/logs/$name.fail" ) &
}

finish() {
  wait
  local failed
  failed=$(cd "$out/logs" && ls -- *.fail 2>/dev/null | sed 's/\.fail$//')
  if [ -n "$failed" ]; then
    for name in $failed; do
      grep -E "^(ERROR|Error|Warning|CHECK FAIL)" "$out/logs/$name.log" | head -5
      tail -3 "$out/logs/$name.log"
      echo "HANDOFF FAIL $name (see $out/logs/$name.log)"
    done
    exit 1
  fi
}

session() {
  env HANDOFF_RESULTS="$results" HANDOFF_OUT="$out" "$@" openroad -no_init -threads 1 -exit flow/handoff/views.tcl
}

# A read-back passes only where its tool has printed CHECK PASS.
passes() {
  "$@" > "$check_log" 2>&1
  grep -q "^CHECK PASS" "$check_log"
}

# Read-back
check() {
  local view=$1
  check_log="$out/logs/check_$2.out"
  case $view in
    gds)
      passes "$PYTHON_EXE" flow/handoff/check_gds.py "$out/sapote_nfe.gds" "$out/sapote_nfe.lef" "$out/sapote_nfe.v" ;;
    lef)
      passes env HANDOFF_OUT="$out" openroad -no_init -threads 1 -exit flow/handoff/check_lef.tcl ;;
    lib)
      passes env HANDOFF_OUT="$out" HANDOFF_CHECK=lib HANDOFF_MODE="$3" HANDOFF_CORNER="$4" \
        sta -no_init -no_splash -exit flow/handoff/check_timing.tcl ;;
    sdc)
      # Every warning after the netlist is linked counts, such as an object that the SDC names and
      # the netlist lacks.
      passes env HANDOFF_OUT="$out" HANDOFF_CHECK=sdc HANDOFF_MODE="$3" HANDOFF_CORNER="$4" \
        sta -no_init -no_splash -exit flow/handoff/check_timing.tcl \
        && ! sed -n '/^READ DONE/,$p' "$check_log" | grep -E "^(Warning|Error|\[WARNING|\[ERROR)" ;;
    netlist)
      # Icarus wants the SRAM model's memory declared before its first use.
      local work="$out/logs/sim_$2"
      mkdir -p "$work"
      sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' -e '/^  reg  csb0_reg;/i reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
        -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$work/sram_model.v"
      [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/sram_model.v")" -eq 1 ] || { echo "ERROR SRAM model not as expected"; return 1; }
      iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 ${4:-} -s nfe_handoff_tb -o "$work/bench.vvp" \
        "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$work/sram_model.v" "$3" \
        flow/handoff/netlist_tb.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; return 1; }
      check_log="$work/run.log"
      vvp -n "$work/bench.vvp" > "$check_log" 2>&1
      grep -q "^NETLIST PASS" "$check_log" ;;
  esac
  local status=$?
  grep -E "^(ok|ERROR|insertion|signal|supply|obstructions|macro|clocks|parasitics|worst|sapote_nfe|$sram|CHECK|NETLIST)" "$check_log" || true
  return $status
}

# Port list and wrapper for the timing models, from the netlist's header
ports() {
  python3 - "$out/sapote_nfe.v" "$out/logs" <<'PY'
import re, sys
netlist, logs = sys.argv[1], sys.argv[2]
head = ""
with open(netlist) as file:
    for line in file:
        if re.match(r"\s*(wire|sky130_|endmodule)", line):
            break
        head += line
declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", head, re.M)
if not declarations:
    sys.exit("no ports in " + netlist)
with open(logs + "/ports.txt", "w") as ports, open(logs + "/wrapper.v", "w") as wrapper:
    wrapper.write("module sapote_nfe_wrapper (" + ", ".join(name for *_, name in declarations) + ");\n")
    for direction, msb, lsb, name in declarations:
        if msb:
            wrapper.write(f"  {direction} [{msb}:{lsb}] {name};\n")
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports.write(f"{name}[{bit}] {direction}\n")
        else:
            wrapper.write(f"  {direction} {name};\n")
            ports.write(f"{name} {direction}\n")
    connections = ", ".join(f".{name}({name})" for *_, name in declarations)
    wrapper.write(f"  sapote_nfe u_block ({connections});\nendmodule\n")
PY
}

check_all() {
  local views="$*"
  [ -n "$views" ] || views="gds lef lib sdc netlist"
  rm -f "$out"/logs/*.fail
  ports || { echo "HANDOFF FAIL no port list from $out/sapote_nfe.v"; exit 1; }
  for view in $views; do
    case $view in
      gds|lef) start "check_$view" check $view $view ;;
      lib) for mode in $modes; do
             for corner in $corners; do start "check_lib_${mode}_$corner" check lib "lib_${mode}_$corner" $mode $corner; done
           done ;;
      # Each mode's SDC on the netlist with one corner's SPEF, so that every SPEF is read back too
      sdc) set -- $corners
           for mode in $modes; do start "check_sdc_$mode" check sdc "sdc_$mode" $mode $1; shift; done ;;
      netlist) start check_netlist check netlist netlist "$out/sapote_nfe.v"
               start check_netlist_pg check netlist netlist_pg "$out/sapote_nfe_pg.v" -DUSE_POWER_PINS ;;
      *) echo "HANDOFF FAIL unknown view $view"; exit 1 ;;
    esac
  done
  finish
  for log in "$out"/logs/check_*.log; do
    cat "$log"
  done
}

if [ "${1:-}" = "--check" ]; then
  out="${2:?usage: handoff.sh --check DIR [VIEW...]}"
  shift 2
  mkdir -p "$out/logs"
  check_all "$@"
  echo "HANDOFF PASS read-back of $out"
  exit 0
fi

results="$(realpath "${1:-build/flow/results/sky130hd/sapote_nfe/base}")"
out=build/handoff
for file in 6_final.odb 6_final.gds; do
  [ -f "$results/$file" ] || { echo "HANDOFF FAIL no $results/$file"; exit 1; }
done
[ -f "$HANDOFF_SRAM_LIBERTY" ] || { echo "HANDOFF FAIL no $HANDOFF_SRAM_LIBERTY (make macros)"; exit 1; }
rm -rf "$out"
mkdir -p "$out/logs"

# Layout as the flow wrote it, with the SRAMs merged
cp "$results/6_final.gds" "$out/sapote_nfe.gds"

# Abstract, netlists and the parasitics of each corner
start layout session HANDOFF_VIEW=layout
for corner in $corners; do
  start "spef_$corner" session HANDOFF_VIEW=spef HANDOFF_CORNER=$corner
done
finish

# Constraints of each mode, then its timing model at each corner
for mode in $modes; do
  start "sdc_$mode" session HANDOFF_VIEW=sdc HANDOFF_MODE=$mode
done
finish
for mode in $modes; do
  for corner in $corners; do
    start "lib_${mode}_$corner" session HANDOFF_VIEW=lib HANDOFF_MODE=$mode HANDOFF_CORNER=$corner
  done
done
finish

check_all

# Manifest
# The commit is the checkout's own. Git must not look above the project for one.
commit=$(GIT_CEILING_DIRECTORIES="$(dirname "$root")" git -C "$root" rev-parse HEAD 2>/dev/null || echo "none (not a git checkout)")
if [ "${commit#none}" = "$commit" ] && [ -n "$(GIT_CEILING_DIRECTORIES="$(dirname "$root")" git -C "$root" status --porcelain --untracked-files=no)" ]; then
  commit="$commit (dirty)"
fi
{
  echo "sapote_nfe hand-off views"
  echo "commit: $commit"
  echo "run: $results"
  echo "run database: 6_final.odb of $(date -u -r "$results/6_final.odb" '+%Y-%m-%d %H:%M UTC'), sha256 $(sha256sum "$results/6_final.odb" | cut -c1-16)"
  echo "written: $(date -u '+%Y-%m-%d %H:%M UTC') by make handoff"
  echo
  printf "%-40s %12s  %s\n" file bytes sha256
  for file in $(cd "$out" && ls -- *.gds *.lef *.lib *.v *.spef *.sdc); do
    printf "%-40s %12s  %s\n" "$file" "$(stat -c %s "$out/$file")" "$(sha256sum "$out/$file" | cut -d' ' -f1)"
  done
} > "$out/MANIFEST"
cat "$out/MANIFEST"
echo "HANDOFF PASS"

#!/usr/bin/env bash
# make signoff: the layout from a clean build, the sign-off run, then our own checks
set -u
cd "$(dirname "$0")/.."
logs=build/signoff_all
mkdir -p "$logs"
failed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (log in $logs/$name.log)"
    failed+=("$name")
  fi
  tail -n 3 "$logs/$name.log" | sed 's/^/      /'
}

# Layout
# A failed layout leaves nothing for the rest to read, so the run stops there.
step layout make finish flow-report
if [ ${#failed[@]} -ne 0 ]; then
  echo "SIGNOFF-ALL FAIL: layout"
  exit 1
fi

# Sign-off, with its figures written to runs/signoff.csv
step signoff signoff run signoff/sapote_nfe.toml --record

# Scan, resets and clock controllers
step scan_shift make scan-shift
step scan_shift_case make scan-shift-case
step reset_xcheck make xcheck
step reset_xcheck_case make xcheck-case
step occ_rtl make occ-sim
step occ_rtl_case make occ-sim-case
step gate_checks make gate-checks
step gate_checks_case make gate-checks-case
step occ_netlist make occ-netlist
step occ_netlist_case make occ-netlist-case

# Clock trees, idle power and the floorplan targets
step clock_figures make clock-figures
step clock_figures_case make clock-figures-case
step idle_power make idle-power
step floorplan make floorplan-check

if [ ${#failed[@]} -ne 0 ]; then
  echo "SIGNOFF-ALL FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGNOFF-ALL PASS"

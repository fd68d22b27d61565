#!/usr/bin/env bash
# make signoff: the layout from a clean build, the sign-off run, then our own checks
set -u
cd "$(dirname "$0")/.."
logs=build/signoff_all
mkdir -p "$logs"
failed=()
echo "== commit $(git rev-parse HEAD 2>/dev/null || echo unknown), $(git status --porcelain 2>/dev/null | wc -l) changed files, $(date -u '+%Y-%m-%d %H:%M UTC')"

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

# Sign-off, with its figures written to runs/signoff.csv, runs beside our lighter checks, which
# read the same results and write nothing there. The idle-power netlist build and the release
# run wait for it, because the rtl check has failed on netlists that it passes alone when our
# checks, the idle-power build among them, ran beside it.
echo "== signoff: signoff run signoff/sapote_nfe.toml --record (in the background)"
rm -f "$logs/signoff.status" "$logs/signoff_release.log"
(
  signoff run signoff/sapote_nfe.toml --record -j 6 > "$logs/signoff.log" 2>&1
  echo $? > "$logs/signoff.status"
) &
signoff_pid=$!

# Every signal net routed (make finish has run the check once; the case shows it rejecting a net
# without wires)
step routed make routed-check
step routed_case make routed-check-case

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

# Clock trees, the floorplan targets, hand-off views and idle power
step clock_figures make clock-figures
step clock_figures_case make clock-figures-case
step floorplan make floorplan-check
step handoff make handoff
step handoff_case make handoff-case

wait $signoff_pid
if [ "$(cat "$logs/signoff.status" 2>/dev/null)" = 0 ]; then
  echo "PASS  signoff"
else
  echo "FAIL  signoff (log in $logs/signoff.log)"
  failed+=(signoff)
fi
tail -n 1 "$logs/signoff.log" | sed 's/^/      /'

step idle_power make idle-power POWER_JOBS=2

# The release verdict is recorded as it comes out. Open items fail it by design, so it does not
# decide this script's result.
echo "== signoff_release: signoff run signoff/sapote_nfe.toml --release"
signoff run signoff/sapote_nfe.toml --release -j 6 --out build/signoff_release > "$logs/signoff_release.log" 2>&1
echo "RELEASE $(tail -n 1 "$logs/signoff_release.log")"

if [ ${#failed[@]} -ne 0 ]; then
  echo "SIGNOFF-ALL FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGNOFF-ALL PASS"

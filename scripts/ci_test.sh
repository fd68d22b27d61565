#!/usr/bin/env bash
# The project's test command: every check that CI holds a landing to.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step "signoff function checks" signoff run signoff/sapote_nfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step "bench at 10 planes" make bench-planes
step "10-plane bench rejects a drop without a write hold" make bench-planes-case
step "model self-test" python3 -m unittest discover -s model -p "test_*.py"
step "clock controller pulses" make occ-sim
step "pulse check rejects a controller with extra pulses" make occ-sim-case
step "four-state reset check" make xcheck
step "reset check rejects an output without reset" make xcheck-case
step "root clock gate checks" make gate-checks
step "gate checks reject a long hold-open and a timer without reset" make gate-checks-case
step "flow to placement" make place
step "mode constraints on the placed design" make flow-check
step "floorplan targets" make floorplan-check
step "floorplan check rejects a pin on the wrong edge" make floorplan-check-case
step "early sign-off" make early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

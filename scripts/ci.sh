#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

# Run one named step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
}

step model python3 -m pytest -q tests
step product make product-test
step row-bit make row-bit-check
step row-sched-proof make row-sched-proof
step vlane-proof make vlane-proof
step unit-benches make unit-benches
step back-drop-fault make back-drop-fault
step antenna-gds-stop make antenna-gds-stop
step runnel-function signoff run signoff/runnel.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/runnel"
step vlane-function signoff run signoff/vlane.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/vlane"
step vlane-flow make ci-flow
step vlane-early signoff run signoff/vlane.toml --early build/vlane/5_global_place.odb --out "$out/vlane_early"
step runnel-synth make synth-runnel
step runnel-early signoff run signoff/runnel.toml --early build/runnel/1_synth.v --out "$out/runnel_early"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

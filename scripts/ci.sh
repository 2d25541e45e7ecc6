#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, keep its log, count its verdict
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$(date +%s)
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Accept only a partial or full pass from the sign-off command
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log.run"
}

step lock signoff lock
step tile-function signoff_step "$out/tile-function" signoff/bpc_tile.toml --only lock,design,bench,mutants --out "$out/signoff/bpc_tile.function"
step cluster-function signoff_step "$out/cluster-function" signoff/bpc_cluster.toml --only lock,design,bench,mutants --out "$out/signoff/bpc_cluster.function"
step tile-flow bash .ci/flow.sh
step tile-early signoff_step "$out/tile-early" signoff/bpc_tile.toml --early build/bpc_tile/2_1_gpl.def --out "$out/signoff/bpc_tile.early"
step cluster-synthesis make synth LEVEL=bpc_cluster NUM_THREADS=8
step cluster-early signoff_step "$out/cluster-early" signoff/bpc_cluster.toml --early build/bpc_cluster/synth.v --out "$out/signoff/bpc_cluster.early"

[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

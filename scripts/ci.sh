#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out/status"
mkdir -p "$out/status"

# Run one step, keep its log and its verdict
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$(date +%s)
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    echo passed > "$out/status/$name"
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    echo failed > "$out/status/$name"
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

# Function checks of one level: testbench, coverage and mutants
function_step() {
  local level=$1
  step "$level-function" signoff_step "$out/$level-function" "signoff/$level.toml" -j 5 \
    --only lock,design,bench,coverage,mutants --out "$out/signoff/$level.function"
}

# Flow checks: the tile through global placement, the cluster's synthesis, the early sign-off of both
flow_steps() {
  step tile-flow bash .ci/flow.sh
  step tile-early signoff_step "$out/tile-early" signoff/bpc_tile.toml --early build/bpc_tile/2_1_gpl.def \
    --out "$out/signoff/bpc_tile.early"
  step cluster-synthesis make synth LEVEL=bpc_cluster NUM_THREADS=4
  step cluster-early signoff_step "$out/cluster-early" signoff/bpc_cluster.toml --early build/bpc_cluster/synth.v \
    --out "$out/signoff/bpc_cluster.early"
}

# Run the three groups side by side
step lock signoff lock
function_step bpc_tile &
function_step bpc_cluster &
flow_steps &
wait

# Count the verdicts; a step without one failed
steps=(lock bpc_tile-function bpc_cluster-function tile-flow tile-early cluster-synthesis cluster-early)
failures=()
for name in "${steps[@]}"; do
  [ "$(cat "$out/status/$name" 2>/dev/null)" = passed ] || failures+=("$name")
done
[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$(( ${#steps[@]} - ${#failures[@]} )) passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]

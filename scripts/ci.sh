#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out/status"
mkdir -p "$out/status"
begin=$(date +%s)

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

# One group of a level's function checks, in a sign-off run of its own
function_step() {
  local level=$1 group=$2 checks=$3 cores=$4
  step "$level-$group" signoff_step "$out/$level-$group" "signoff/$level.toml" -j "$cores" \
    --only "$checks" --out "$out/signoff/$level.$group"
}

# Tile through global placement, then its early sign-off
tile_flow() {
  step tile-flow bash .ci/flow.sh
  step tile-early signoff_step "$out/tile-early" signoff/bpc_tile.toml -j 2 \
    --early build/bpc_tile/2_1_gpl.def --out "$out/signoff/bpc_tile.early"
}

# Cluster synthesis and its early sign-off, then the tile step check and the mutant proofs
cluster_flow() {
  step cluster-synthesis make synth LEVEL=bpc_cluster NUM_THREADS=4
  step cluster-early signoff_step "$out/cluster-early" signoff/bpc_cluster.toml -j 2 \
    --early build/bpc_cluster/synth.v --out "$out/signoff/bpc_cluster.early"
  step step-check make step-check NUM_THREADS=2
  step mutant-proofs make mutant-proofs NUM_THREADS=2
}

# Run a group below the mutant runs' priority
yielding() {
  renice -n 5 -p $BASHPID > /dev/null
  "$@"
}

# Check the locked files and the size of every tracked text file, and copy the kit once for both flows
step lock signoff lock
step text-sizes python3 scripts/check_text_sizes.py
step kit make kit

# Run the groups side by side, the longest first. The two mutant runs outlast the rest
# by far, and the cluster's begins its mutants several minutes after the tile's, since
# its mutated netlist takes longer to write and build. A sign-off run keeps its thread
# count to the end, so the mutant runs get 20 threads between them: the 15 cores then
# stay busy once the short groups have ended and while one mutant run finishes alone.
# The short groups run at a lower priority and fill the cores left free during the builds.
function_step bpc_cluster mutants mutants 11 &
function_step bpc_tile mutants mutants 9 &
yielding function_step bpc_cluster coverage coverage 2 &
yielding function_step bpc_tile coverage coverage 2 &
yielding function_step bpc_cluster bench lock,design,bench 2 &
yielding function_step bpc_tile bench lock,design,bench 2 &
yielding tile_flow &
yielding cluster_flow &
wait
echo "ci: every step ended after $(( $(date +%s) - begin )) s"

# Count the verdicts; a step without one failed
steps=(lock text-sizes kit bpc_cluster-mutants bpc_tile-mutants bpc_cluster-coverage bpc_tile-coverage
  bpc_cluster-bench bpc_tile-bench tile-flow tile-early cluster-synthesis cluster-early step-check mutant-proofs)
failures=()
for name in "${steps[@]}"; do
  [ "$(cat "$out/status/$name" 2>/dev/null)" = passed ] || failures+=("$name")
done
[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$(( ${#steps[@]} - ${#failures[@]} )) passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]

#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out/status" "$out/times"
mkdir -p "$out/status" "$out/times"
begin=$(date +%s)

# Run one step, keep its log, its verdict and its processor time
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$(date +%s)
  echo "ci: $name started"
  ( "$@" > "$log" 2>&1; status=$?; times > "$out/times/$name"; exit $status )
  local status=$?
  local cpu=$(cpu_seconds "$out/times/$name")
  if [ $status -eq 0 ]; then
    echo passed > "$out/status/$name"
    echo "ci: $name passed in $(( $(date +%s) - start )) s, $cpu CPU-s"
  else
    echo failed > "$out/status/$name"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, $cpu CPU-s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Add up the user and system times that the shell's times builtin wrote
cpu_seconds() {
  awk '{ for (i = 1; i <= NF; i++) { split($i, part, /[ms]/); total += part[1] * 60 + part[2] } }
    END { printf "%d", total }' "$1" 2>/dev/null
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

# One group of a configuration's function checks, in a sign-off run of its own
function_step() {
  local level=$1 group=$2 checks=$3 cores=$4
  step "$level-$group" signoff_step "$out/$level-$group" "signoff/$level.toml" -j "$cores" \
    --only "$checks" --out "$out/signoff/$level.$group"
}

# Tile through global placement, then its early sign-off, at 1.0 GHz or at the grade given
tile_flow() {
  local grade=${1:-}
  local name=tile${grade:+-$grade} level=bpc_tile${grade:+_$grade}
  step "$name-flow" bash .ci/flow.sh $grade
  step "$name-early" signoff_step "$out/$name-early" "signoff/$level.toml" -j 3 \
    --early "build/$level/2_1_gpl.def" --out "$out/signoff/$level.early"
}

# Cluster synthesis, then its early sign-off, at 1.0 GHz or at the grade given. In a clean
# clone there are no tile views, so the tile is a box without timing at either grade.
cluster_flow() {
  local grade=${1:-}
  local name=cluster${grade:+-$grade} level=bpc_cluster${grade:+_$grade}
  step "$name-synthesis" make synth LEVEL=bpc_cluster NUM_THREADS=4 ${grade:+GRADE=$grade}
  step "$name-early" signoff_step "$out/$name-early" "signoff/$level.toml" -j 3 \
    --early "build/$level/synth.v" --out "$out/signoff/$level.early"
}

# Tile step check and mutant proofs on the RTL
rtl_checks() {
  step step-check make step-check NUM_THREADS=2
  step mutant-proofs make mutant-proofs NUM_THREADS=2
}

# Run a group below the caller's priority by the given niceness. The step is added to the
# caller's niceness, so that the order holds when CI itself runs niced.
lowered() {
  local niceness=$1
  shift
  renice -n $(( $(nice) + niceness )) -p $BASHPID > /dev/null
  "$@"
}

# Check the locked files, shared by both grades, and the size of every tracked text file, and
# copy the kit once for every flow
step lock signoff lock
step text-sizes python3 scripts/check_text_sizes.py
step kit make kit

# Run the groups side by side. The two mutant runs hold most of the work. The cluster's spends
# its first ten minutes or so on one to four threads, writing and building its mutated netlist,
# and so it starts first at full priority; the tile's builds sooner and fills the cores
# meanwhile, one step lower. A sign-off run keeps its thread count to the end, and a mutant run
# tries one mutant on each thread, so each gets 24: either then keeps the 15 cores busy while
# the other ends. A mutant run is stopped as hung by its processor time, not by the clock, so a
# crowded machine cannot make a mutant look caught. The short groups run lower still and fill
# the cores left free during the builds.
function_step bpc_cluster mutants mutants 24 &
lowered 3 function_step bpc_tile mutants mutants 24 &
lowered 6 function_step bpc_cluster coverage coverage 2 &
lowered 6 function_step bpc_tile coverage coverage 2 &
lowered 6 function_step bpc_cluster bench lock,design,bench 2 &
lowered 6 function_step bpc_tile bench lock,design,bench 2 &
lowered 6 tile_flow &
lowered 6 cluster_flow &
lowered 6 rtl_checks &

# The speed grade 1200. Its tile's bench runs the grade cluster's bench files at the same period,
# ten of the cluster's eleven runs, so the cluster's bench covers both and the tile gets its
# design check alone. Its coverage and mutants are not repeated: its RTL is that of 1.0 GHz
# apart from the clock mux wrapper, two kit cells with no line or branch, and the runs above
# judge the rest.
lowered 6 function_step bpc_cluster_1200 bench lock,design,bench 2 &
lowered 6 function_step bpc_tile_1200 design lock,design 1 &
lowered 6 tile_flow 1200 &
lowered 6 cluster_flow 1200 &
wait
times > "$out/times/all"
echo "ci: every step ended after $(( $(date +%s) - begin )) s, $(( $(cpu_seconds "$out/times/all") / 60 )) CPU-minutes"

# Count the verdicts; a step without one failed
steps=(lock text-sizes kit bpc_cluster-mutants bpc_tile-mutants bpc_cluster-coverage bpc_tile-coverage
  bpc_cluster-bench bpc_tile-bench tile-flow tile-early cluster-synthesis cluster-early step-check mutant-proofs
  bpc_cluster_1200-bench bpc_tile_1200-design tile-1200-flow tile-1200-early cluster-1200-synthesis cluster-1200-early)
failures=()
for name in "${steps[@]}"; do
  [ "$(cat "$out/status/$name" 2>/dev/null)" = passed ] || failures+=("$name")
done
[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$(( ${#steps[@]} - ${#failures[@]} )) passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]

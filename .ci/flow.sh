#!/bin/bash
# Tile flow check for CI
set -euo pipefail
cd "$(dirname "$0")/.."

# Install what the flow runs with, beside the preinstalled layout tools
missing=()
for command in make python3 sha256sum; do
  command -v "$command" > /dev/null || missing+=("$command")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "flow: installing ${missing[*]}"
  apt-get update -qq
  apt-get install -y -qq make python3 coreutils
fi

# Keep tool state out of the caller's home
export HOME=${HOME:-$(mktemp -d)}
[ -d "$HOME" ] || export HOME=$(mktemp -d)

# Run the tile through global placement, prove it against the RTL and check its floorplan, at
# 1.0 GHz or at the speed grade given as the argument (1200)
grade=${1:-}
start=$(date +%s)
make ci-flow NUM_THREADS=4 ${grade:+GRADE=$grade}
echo "flow: tile${grade:+ of the grade $grade} through global placement, equivalence and floorplan checks in $(( $(date +%s) - start )) s"

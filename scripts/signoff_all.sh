#!/bin/bash
# Every level rebuilt to GDS and judged: the tile first, whose routed views the top reads;
# the tile's sign-off runs beside the top's flow, the top's beside the own checks that do
# not read it, and the checks that read the top's sign-off after it. Each step's exit
# status and time go to build/signoff_run/steps.txt, and the script fails if any step did.
# Usage: scripts/signoff_all.sh [OWN_CHECK ...]
set -u
cd "$(dirname "$0")/.."
out=build/signoff_run
rm -rf "$out"
mkdir -p "$out"
make_args="TILE_DEPS= TILE_TARGETS_STAGE=6_final TOP_TARGETS_STAGE=6_final"

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$name status=$status seconds=$(( $(date +%s) - start ))" >> "$out/steps.txt"
  return $status
}

step tile-flow make tile-views || { cat "$out/steps.txt"; exit 1; }
{
  step tile-signoff signoff run signoff/mf_tile.toml -j 3 --record
  step tile-release signoff run signoff/mf_tile.toml -j 3 --release --out build/signoff/mf_tile_release
} &
tile=$!
step top-flow make top-gds TILE_DEPS=
wait $tile

# the top's sign-off reads the tile's; the checks that read neither run beside it
step top-signoff signoff run signoff/enschede_mf.toml -j 8 --record &
top=$!
for check in xcheck latency virus-toggle floorplan-check top-targets-check scan-shift wells-check; do
  step "$check" make "$check" $make_args
done
wait $top
for check in flat-timing clock-tree-report ir-maps ir-budget views "$@"; do
  step "$check" make "$check" $make_args
done
step top-release signoff run signoff/enschede_mf.toml -j 12 --release --out build/signoff/enschede_mf_release

cat "$out/steps.txt"
! grep -qv ' status=0 ' "$out/steps.txt"

#!/bin/bash
# Every level rebuilt to GDS and judged: the tile first, whose routed views the top reads;
# the tile's sign-off runs beside the top's flow, and the top's plain and release runs
# and the sustained runs beside the own checks that read none of them. The checks that
# read the top's sign-off come after it. Each step's exit status and time go to
# build/signoff_run/steps.txt, and the script fails if any step did. With
# SIGNOFF_FROM=top it starts after the flows, on the databases that are there.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_run
from=${SIGNOFF_FROM:-flows}
if [ "$from" = flows ]; then
  rm -rf "$out"
fi
mkdir -p "$out"
make_args="TILE_DEPS= TILE_TARGETS_STAGE=6_final TOP_TARGETS_STAGE=6_final IR_SUSTAINED_DEPS="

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

if [ "$from" = flows ]; then
  step tile-flow make tile-views || { cat "$out/steps.txt"; exit 1; }
  {
    step tile-signoff signoff run signoff/mf_tile.toml -j 3 --record
    step tile-release signoff run signoff/mf_tile.toml -j 3 --release --out build/signoff/mf_tile_release
  } &
  tile=$!
  step top-flow make top-gds TILE_DEPS=
  wait $tile
fi

step top-signoff signoff run signoff/enschede_mf.toml -j 6 --record &
top=$!
step top-release signoff run signoff/enschede_mf.toml -j 4 --release --out build/signoff/enschede_mf_release &
release=$!
step ir-sustained make -j2 ir-sustained &
sustained=$!
for check in xcheck mbist-fault latency virus-toggle floorplan-check top-targets-check scan-shift wells-check spares; do
  step "$check" make "$check" $make_args
done
wait $top
for check in flat-timing clock-tree-report boundary-margin ir-budget views; do
  step "$check" make "$check" $make_args
done
wait $sustained $release
step ir-maps make ir-maps $make_args
step power-breakdown make power-breakdown $make_args
step broadcast-report make broadcast-report $make_args

cat "$out/steps.txt"
! grep -qv ' status=0 ' "$out/steps.txt"

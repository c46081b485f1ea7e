#!/usr/bin/env bash
# Landing checks: the bench and its mutants, the reset-crossing bench, the tile through global placement, early
# sign-off of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-$(nproc)}
bench_cores=$(( cores / 3 > 1 ? cores / 3 : 1 ))
flow_cores=$(( cores - bench_cores > 1 ? cores - bench_cores : 1 ))
passed=0
failed=0
failures=()
mkdir -p build/ci

record() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - start))
}

# A signoff run passes only when it exits 0 and its verdict is PASS or PARTIAL.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL\|^SIGNOFF PASS"
}

step lock signoff lock
step tile_design signoff_step build/ci/tile_design.log signoff/aeq_tile.toml --only lock,design --out build/signoff/ci_aeq_tile

# The bench with its mutants and the tile's flow run side by side.
echo "=== bench (in the background, $bench_cores cores)"
bench_start=$SECONDS
signoff_step build/ci/bench.log signoff/aeq.toml --only lock,design,bench,coverage,mutants -j "$bench_cores" \
  --out build/signoff/ci_aeq > /dev/null 2>&1 &
bench_pid=$!

step reset_bench make reset-bench
step tile_global_place make tile-ci NUM_CORES="$flow_cores"
step tile_early signoff_step build/ci/tile_early.log signoff/aeq_tile.toml --early build/aeq_tile/global_place.odb -j "$flow_cores"
step tile_views make top-views TOP_TILE_DB=build/aeq_tile/global_place.odb
step top_synth make top-synth TOP_TILE_DB=build/aeq_tile/global_place.odb NUM_CORES="$flow_cores"
step top_early signoff_step build/ci/top_early.log signoff/aeq.toml --early build/aeq/1_synth.v -j "$flow_cores"

wait "$bench_pid"
bench_status=$?
cat build/ci/bench.log
record bench "$bench_status" $((SECONDS - bench_start))

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi

#!/usr/bin/env bash
# Landing checks: the bench and its mutants, the tile through global placement, early sign-off of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${CI_CORES:-$(nproc)}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A signoff run passes only on PASS or PARTIAL with every item that it ran passing.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" -j "$cores" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL\|^SIGNOFF PASS"
}

mkdir -p build/ci

step lock signoff lock
step bench signoff_step build/ci/bench.log signoff/aeq.toml --only lock,design,bench,mutants --out build/signoff/ci_aeq
step tile_design signoff_step build/ci/tile_design.log signoff/aeq_tile.toml --only lock,design --out build/signoff/ci_aeq_tile
step tile_global_place make tile-ci NUM_CORES="$cores"
step tile_early signoff_step build/ci/tile_early.log signoff/aeq_tile.toml --early build/aeq_tile/global_place.odb
step top_synth make top-synth TOP_TILE_DB=build/aeq_tile/global_place.odb
step top_early signoff_step build/ci/top_early.log signoff/aeq.toml --early build/aeq/1_synth.v

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi

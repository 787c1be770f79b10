#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Landing checks, one line of verdict each
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# ------------------------------------------------------------------------------
# Function: lock, design description, bench and mutants at both levels
# ------------------------------------------------------------------------------

step cluster_function signoff run signoff/cta_cluster.toml -j 8 \
  --only lock,design,bench,mutants --out "$out/cluster_function"
step tile_function signoff run signoff/cta_tile.toml -j 8 \
  --only lock,design,bench,mutants --out "$out/tile_function"
step home_cases make --no-print-directory test-home

# ------------------------------------------------------------------------------
# Tile flow through placement, with its own checks
# ------------------------------------------------------------------------------

step tile_place make --no-print-directory tile-place
step tile_flow_checks make --no-print-directory tile-flow-check
step tile_flow_checks_fault make --no-print-directory tile-flow-check-fault
step tile_floorplan_check make --no-print-directory tile-check
step tile_floorplan_check_fault make --no-print-directory tile-check-fault
step tile_early signoff run signoff/cta_tile.toml -j 8 \
  --early build/cta_tile/results/asap7/cta_tile/base/3_place.odb --out "$out/tile_early"

# ------------------------------------------------------------------------------
# Top level: constraints on the synthesized netlist
# ------------------------------------------------------------------------------

step cluster_synth make --no-print-directory cluster-synth
step cluster_early signoff run signoff/cta_cluster.toml -j 8 \
  --early build/cta_cluster/results/asap7/cta_cluster/base/1_2_yosys.v --out "$out/cluster_early"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

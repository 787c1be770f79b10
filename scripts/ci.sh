#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Landing checks in two lanes, one line of verdict each
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# One step: its log, and a verdict line in its lane's summary
step() {
  local lane="$1"
  local name="$2"
  shift 2
  local log="$out/$name.log"
  local start=$SECONDS
  # The flow lane is the longest; the others yield the processor to it.
  local priority=10
  case "$lane" in
    flow|top) priority=0 ;;
  esac
  if nice -n "$priority" "$@" > "$log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" >> "$out/$lane.summary"
  else
    {
      echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/      /'
    } >> "$out/$lane.summary"
    return 1
  fi
}

# ------------------------------------------------------------------------------
# Function lanes: lock, design description, bench and coverage at both levels,
# the home cases and the tile's mutant draw in one lane, and the cluster's
# mutant draw, which takes longest, in a lane of its own
# ------------------------------------------------------------------------------

# The function checks of both levels share one lane of three cores, which
# ends (about 15 minutes) before the flow lane, so that the machine's 15
# cores are not oversubscribed while the tile is placed on eight.
function_lane() {
  step function cluster_function signoff run signoff/cta_cluster.toml -j 3 \
    --only lock,design,bench,coverage --out "$out/cluster_function"
  step function tile_function signoff run signoff/cta_tile.toml -j 3 \
    --only lock,design,bench,coverage --out "$out/tile_function"
  step function tile_mutants signoff run signoff/cta_tile.toml -j 3 \
    --only mutants --out "$out/tile_mutants"
  step function home_cases make --no-print-directory test-home
}

mutant_lane() {
  step mutants cluster_mutants signoff run signoff/cta_cluster.toml -j 6 \
    --only mutants --out "$out/cluster_mutants"
}

# ------------------------------------------------------------------------------
# Flow lane: tile through placement with its checks, then the top's netlist
# ------------------------------------------------------------------------------

tile_checks() {
  step flow tile_flow_checks make --no-print-directory tile-flow-check
  step flow tile_flow_checks_fault make --no-print-directory tile-flow-check-fault
  step flow tile_floorplan_check make --no-print-directory tile-check
  step flow tile_floorplan_check_fault make --no-print-directory tile-check-fault
  step flow tile_early signoff run signoff/cta_tile.toml -j 4 \
    --early build/cta_tile/results/asap7/cta_tile/base/3_place.odb --out "$out/tile_early"
}

cluster_netlist() {
  step top cluster_synth make --no-print-directory cluster-synth || return
  step top cluster_early signoff run signoff/cta_cluster.toml -j 4 \
    --early build/cta_cluster/results/asap7/cta_cluster/base/1_2_yosys.v --out "$out/cluster_early"
}

# The tile's checks and the top's netlist both start from the placed tile.
flow_lane() {
  step flow tile_place make --no-print-directory tile-place || return
  tile_checks &
  local checks=$!
  cluster_netlist
  wait $checks
}

pids=""
for lane in function_lane mutant_lane flow_lane; do
  $lane &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid"
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

cat "$out"/{function,mutants,flow,top}.summary
passed=$(cat "$out"/*.summary | grep -c '^PASS')
failed=$(cat "$out"/*.summary | grep -c '^FAIL')
expected=13
if [ $((passed + failed)) -ne $expected ]; then
  echo "$((expected - passed - failed)) steps did not run"
  failed=$((expected - passed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

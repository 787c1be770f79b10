#!/usr/bin/env bash
# ==============================================================================
# signoff.sh
# Full rebuild, sign-off of both levels and own checks
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"

# One step: its log and a verdict line. A step that cannot run fails.
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAIL  $name  ($((SECONDS - start)) s), see $log" | tee -a "$summary"
    tail -n 3 "$log" | sed 's/^/      /' | tee -a "$summary"
    return 1
  fi
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# A failed build stops the run, since nothing after it can be judged.
step build_tile make --no-print-directory tile-gds tile-views || exit 1
step build_cluster make --no-print-directory cluster-gds || exit 1

# The forwarding change on the frozen tile, and the top level with it
step build_tile_eco make --no-print-directory tile-eco tile-eco-views || exit 1
step build_cluster_eco make --no-print-directory cluster-eco || exit 1

# ------------------------------------------------------------------------------
# Sign-off, one level and build at a time
# ------------------------------------------------------------------------------

# Only SIGNOFF PASS passes. OPEN exits 0, so the verdict line is read.
for name in cta_tile cta_cluster cta_tile_eco cta_cluster_eco; do
  step "signoff_$name" bash -c \
    "signoff run signoff/$name.toml -j ${SIGNOFF_JOBS:-8} --out $out/$name | tee $out/$name.verdict; \
     tail -n 1 $out/$name.verdict | grep -q '^SIGNOFF PASS'"
done

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

checks=(check-flat-timing check-port-budgets check-record-latency check-clock-slew
        check-scan-shift check-xprop check-targets)

# The frozen build, then the forwarding change
for build in "" -eco; do
  for target in "${checks[@]}"; do
    step "$target$build" make --no-print-directory "$target$build"
  done
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

failed=$(grep -c '^FAIL' "$summary")
passed=$(grep -c '^PASS' "$summary")
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# ==============================================================================
# xprop.sh
# Four-state Icarus run of the cluster, RTL or netlist
# ==============================================================================

# Settings come from the environment, as check-xprop in sim.mk sets them.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$OUT"
report=$OUT/report.txt
: > "$report"

say() {
  echo "$*" | tee -a "$report"
}

fail() {
  say "FAIL  $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

sources=("$CELLS" "$root/rtl/models/fakeram7_64x256.sv")
case $SOURCE in
  rtl)
    # RTL_DIR selects a patched copy, such as the forwarding change's
    rtl_dir=${RTL_DIR:-$root/rtl}
    rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("designs/cta_cluster.json"))["files"]))') \
      || fail "the cluster's file list could not be read"
    # Icarus does not parse concurrent assertions with implication and
    # $past, so the RTL is read through copies without them. They check
    # protocol, not values, and the bench of sign-off runs them.
    mkdir -p "$OUT/rtl_copy"
    for file in $rtl; do
      file=$rtl_dir/${file#rtl/}
      [ -s "$file" ] || fail "$file is missing"
      copy="$OUT/rtl_copy/$(basename "$file")"
      removed=$(python3 - "$file" "$copy" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"assert\s+property\s*\(.*?\)\s*\)\s*;", re.S)
out, count = pattern.subn("", text)
if "assert property" in out:
    sys.exit("an assertion was left in " + sys.argv[1])
open(sys.argv[2], "w").write(out)
print(count)
PY
      ) || fail "the assertions of $file could not be removed"
      [ "$removed" -gt 0 ] && say "$file: $removed concurrent assertions left out"
      sources+=("$copy")
    done
    ;;
  netlist)
    sources+=("$TILE_NETLIST" "$NETLIST")
    ;;
  *)
    fail "source '$SOURCE' is neither rtl nor netlist"
    ;;
esac
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done

say "four-state run of the cluster $SOURCE${NETLIST:+: $NETLIST}"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

defines=()
for define in ${DEFINES:-}; do
  defines+=("-D$define")
done

iverilog -g2012 "${defines[@]}" -o "$OUT/sim.vvp" -s xprop_tb \
  "${sources[@]}" "$root/tests/checks/xprop_tb.sv" > "$OUT/build.log" 2>&1 \
  || fail "the bench did not build; see $OUT/build.log"

timeout 7200 vvp -n "$OUT/sim.vvp" +cycles="$CYCLES" > "$OUT/sim.log" 2>&1 \
  || fail "the simulation stopped; see $OUT/sim.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

result=$(grep '^XPROP cycles' "$OUT/sim.log") || fail "the simulation gave no result; see $OUT/sim.log"
read -r _ _ cycles _ judged _ unknown _ requests _ <<< "$result"
say "$result"
grep -E '^(ID|tile 0 REQUESTS)' "$OUT/sim.log" | while read -r line; do say "$line"; done

failures=0
if grep -q '^STALLED' "$OUT/sim.log"; then
  say "FAIL  register accesses stalled: $(grep '^STALLED' "$OUT/sim.log" | head -3 | tr '\n' ' ')"
  failures=$((failures + 1))
fi
if [ "$requests" -eq 0 ]; then
  say "FAIL  the tiles sent no request, so the run exercised little"
  failures=$((failures + 1))
fi
if [ "$unknown" -gt 0 ]; then
  say "FAIL  $unknown unknown output values in $judged cycles, first ones:"
  grep '^UNKNOWN' "$OUT/sim.log" | head -20 | sed 's/^/      /' | tee -a "$report"
  failures=$((failures + 1))
fi
if [ "$failures" -gt 0 ]; then
  exit 1
fi
say "PASS  no control output unknown in $judged cycles after the resets"

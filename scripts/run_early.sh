#!/bin/sh
# ---------------------------------------------------------------------------
# run_early.sh : early constraint and tap checks of every level
# ---------------------------------------------------------------------------

# The partitions are judged on the DEF that CI placed, and the top on its
# synthesized netlist, since CI does not place it. EARLY_OUT moves the
# reports, and each level writes to a folder of its own below it. The flow
# builds at the 1.3 GHz grade, so its configurations judge the placement.

set -u
cd "$(dirname "$0")/.."

out=${EARLY_OUT:-build/early}
status=0

early() {
  level=$1
  input=$2
  if [ ! -s "$input" ]; then
    echo "run_early.sh: $level: $input is missing or empty" >&2
    status=1
    return
  fi
  signoff run "signoff/$level.toml" --early "$input" --out "$out/$level" || status=1
}

early l2mc_lane_1300   build/flow/l2mc_lane/placed.def
early l2mc_update_1300 build/flow/l2mc_update/placed.def
early l2mc_1300        build/flow/l2mc/synth/l2mc.v

exit $status

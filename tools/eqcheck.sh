#!/bin/bash
# ---------------------------------------------------------------------------
# eqcheck.sh : prove a netlist equal to its RTL
# ---------------------------------------------------------------------------
set -euo pipefail

job=$1
top=$2
netlist=$3
stages=$4
wall=$5
shift 5
sources=("$@")

here=$(cd "$(dirname "$0")" && pwd)
libraries=(${EQ_LIBS:?EQ_LIBS names the Liberty files})

# ===========================================================================
# Inputs one folder below the job
# ===========================================================================

mkdir -p "$job"
job=$(cd "$job" && pwd -P)
rm -rf "$job"
mkdir -p "$job/in"
lib_words=()
for lib in "${libraries[@]}"; do
  lib_words+=(--lib "$lib")
done
clocks=(${EQ_CLOCKS:-clk})
boxes=(${EQ_BLACKBOXES:-})
box_words=()
for box in "${boxes[@]}"; do
  box_words+=(--blackbox "$box")
done

# scan outputs carry no function with scan_en held low
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
  -o "$job/in/ref.v" --findings "$job/in/ref.findings" "${sources[@]}" > "$job/ref.log" 2>&1
python3 "$here/drop_port.py" scan_out "$netlist" "$job/in/net.v"
# several hint folders, separated by colons
hint_list=""
index=0
IFS=: read -ra stage_dirs <<< "$stages"
for dir in "${stage_dirs[@]}"; do
  cp -r "$dir" "$job/in/stages$index"
  hint_list="$hint_list'in/stages$index', "
  index=$((index + 1))
done

# ===========================================================================
# Job
# ===========================================================================

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  printf "clock: ["
  printf "'%s', " "${clocks[@]}" | sed 's/, $//'
  echo "]"
  # With two clocks, glitches and crossings are left to sign-off's checks.
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "${EQ_RESETS:-}" ]; then
    echo "reset: {${EQ_RESETS}}"
    echo "reset_cycles: ${EQ_RESET_CYCLES:-8}"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: [${hint_list%, }]"
  echo "budget_wall_s: $wall"
  echo "threads: ${NUM_CORES:-4}"
  echo "report_json: 'report.json'"
} > "$job/job.yaml"

cd "$job"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
echo "equivalence of $top: exit $status"
exit $status

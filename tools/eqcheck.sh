#!/usr/bin/env bash
# tools/eqcheck.sh LEVEL FOLDER "CLOCKS" "BOXES" BUDGET_S THREADS [CELL NEW_CELL INDEX] -- RTL..
set -euo pipefail
level=$1
folder=$2
clocks=($3)
boxes=($4)
budget=$5
threads=$6
shift 6
change=()
if [ "$1" != "--" ]; then
  change=(--change-gate "$1" "$2" "$3")
  shift 3
fi
shift
kit=$(readlink -f "$PDK_ROOT")/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
netlist=build/$level/final.v
stages=$(readlink -f "build/$level/stages")
for input in "$netlist" "$stages/ladder.txt" "$cell_lib" "$sram_lib"; do
  [ -e "$input" ] || { echo "missing $input"; exit 5; }
done

# eqcheck refuses symbolic links in its paths and inputs in its own folder
mkdir -p "$folder/in"
work=$(readlink -f "$folder")
rm -f "$work"/in/* "$work"/report.json "$work"/eqcheck.log "$work"/run.log

# REFERENCE AND NETLIST
# scan_out is functionally tied low in the RTL and carries the chains in the netlist, so neither compares it
box_args=()
for box in "${boxes[@]}"; do
  box_args+=(--blackbox "$box")
done
gatesyn ref --top "$level" --lib "$cell_lib" --lib "$sram_lib" "${box_args[@]}" --remove-port scan_out \
  --ignore-assertions --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail "$work/ref.log"; exit 4; }
# A partition reads scan_in only while scan_en is high. At the top its scan_in comes from a port in the
# RTL and from the end of a top segment in the netlist, so both sides tie it low.
tie=()
for box in "${boxes[@]}"; do
  [ "$box" = erg_part ] && tie=(--tie-input erg_part scan_in 5)
done
if [ "${#tie[@]}" -gt 0 ]; then
  python3 tools/eq_netlist.py "$work/in/ref.v" "$work/in/ref_tied.v" --top "$level" "${tie[@]}"
  mv "$work/in/ref_tied.v" "$work/in/ref.v"
fi
python3 tools/eq_netlist.py "$netlist" "$work/in/net.v" --top "$level" --drop-port scan_out "${tie[@]}" "${change[@]}"

# JOB
clock_list=$(printf "'%s', " "${clocks[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: ['$cell_lib', '$sram_lib']"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  # several clocks: glitches and crossings are left to the sign-off's crossing check
  [ "${#clocks[@]}" -gt 1 ] && echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['$stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/in/job.yaml"

# RUN
# The budget ends the search with exit 2; the timeout only catches a run that ignores it.
start=$SECONDS
status=0
(cd "$work" && timeout $((budget + 120)) eqcheck --config in/job.yaml > run.log 2>&1) || status=$?
grep -h -E 'Found difference|suspect:|Verdict:' "$work/run.log" | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //' | cut -c1-400
echo "$level equivalence: exit $status after $((SECONDS - start)) s"
exit "$status"

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh : eqcheck of a placed or routed netlist against the RTL
# ---------------------------------------------------------------------------
# Usage: tools/equiv.sh [--clock NAME]... [--box MODULE]... LEVEL NETLIST STAGES OUT RTL...
# NETLIST is the flow's netlist with scan, STAGES the synthesis stage folder.
# Without --clock the level runs on clk_core alone. A --box module is read
# for its ports only and compared at its pins.
# Lockup latches of the chains have no partner in the RTL, so the rule
# against unmatched pulses is off; they sit only on the scan path.
set -euo pipefail
clocks=()
box_options=()
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --clock) clocks+=("$2") ;;
        --box)   box_options+=(--blackbox "$2") ;;
        *)       echo "equiv.sh: unknown option $1" >&2; exit 64 ;;
    esac
    shift 2
done
[[ ${#clocks[@]} -gt 0 ]] || clocks=(clk_core)
level=$1
netlist=$2
stages=$3
out=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for lib in "$kit"/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib; do
    libs+=("$lib")
done

# eqcheck refuses linked paths and inputs in its own folder
mkdir -p "$out/in"
out=$(realpath "$out")
stages=$(realpath "$stages")

# Reference: the RTL without the scan outputs that only the netlist drives
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") ${box_options[@]+"${box_options[@]}"} \
    --remove-port scan_out -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1

# Candidate: the same netlist with scan_out kept as inner wires
sed -E -e 's/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out;/\1wire\2 scan_out;/' \
       -e '/^module /,/\);/ s/\bscan_out\s*,\s*//; /^module /,/\);/ s/,\s*scan_out\b//' \
    "$netlist" | perl -0pe 's/,\s*scan_out(\s*\);)/$1/' > "$out/in/net.v"
grep -q "wire.*scan_out;" "$out/in/net.v"

# The stages name the boxes without their ports, and eqcheck leaves out a
# stage that it cannot read, so each stage gets the box modules appended.
hints=$stages
if [[ ${#box_options[@]} -gt 0 ]]; then
    hints=$out/in/stages
    mkdir -p "$hints"
    for file in "$stages"/*; do
        if [[ $file == *.v ]]; then
            { cat "$file"; grep -v '^/\*' "$out/in/ref.v.boxes"; } > "$hints/${file##*/}"
        else
            cp "$file" "$hints/"
        fi
    done
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "clock_gates: as_enables"
    echo "control_rule: off"
    echo "hints: ['$hints']"
    echo "budget_wall_s: 1200"
    echo "threads: 4"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml

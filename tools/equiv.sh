#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh : eqcheck of a placed or routed netlist against the RTL
# ---------------------------------------------------------------------------
# Usage: tools/equiv.sh [--clock NAME]... [--box MODULE]... [--cut INSTANCE/PIN=NAME]...
#                       [--hold PORT=VALUE]... [--budget SECONDS] [--x-any]
#                       LEVEL NETLIST STAGES OUT RTL...
set -euo pipefail
tools=$(dirname "$(realpath "$0")")
clocks=()
box_options=()
cuts=()
holds=(scan_en=0 scan_mode=0)
budget=1200
golden_x=free
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --clock)  clocks+=("$2") ;;
        --box)    box_options+=(--blackbox "$2") ;;
        --cut)    cuts+=(--cut "$2"); clocks+=("${2##*=}") ;;
        --hold)   holds+=("$2") ;;
        --budget) budget=$2 ;;
        --x-any)  golden_x=dont_care; shift; continue ;;
        *)        echo "equiv.sh: unknown option $1" >&2; exit 64 ;;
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
rm -rf "$out/in"
mkdir -p "$out/in"
out=$(realpath "$out")
stages=$(realpath "$stages")

# ===========================================================================
# Reference and candidate
# ===========================================================================
# The reference is the RTL without the scan outputs that only the netlist drives.
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") ${box_options[@]+"${box_options[@]}"} \
    --remove-port scan_out --findings "$out/in/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1
touch "$out/in/ref.v.boxes"

# The candidate keeps scan_out as inner wires.
sed -E -e 's/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out;/\1wire\2 scan_out;/' \
       -e '/^module /,/\);/ s/\bscan_out\s*,\s*//; /^module /,/\);/ s/,\s*scan_out\b//' \
    "$netlist" | perl -0pe 's/,\s*scan_out(\s*\);)/$1/' > "$out/in/net.v"
grep -q "wire.*scan_out;" "$out/in/net.v"

# ===========================================================================
# Clock roots
# ===========================================================================
# A root built from several clocks and the registers of a glitch-free mux
# left the proof undecided, so each such root is cut in both designs: its
# loads take a clock port of their own, and the root becomes an output that
# is compared like any other.
if [[ ${#cuts[@]} -gt 0 ]]; then
    for design in ref net; do
        python3 "$tools/equiv_cut.py" --top "$level" "${cuts[@]}" "$out/in/$design.v" "$out/in/$design.cut.v"
        mv "$out/in/$design.cut.v" "$out/in/$design.v"
    done
fi

# ===========================================================================
# Hints
# ===========================================================================
# eqcheck leaves out a stage that it cannot read, so each stage gets the box
# modules appended and the same cuts as the candidate.
hints=$stages
if [[ ${#box_options[@]} -gt 0 || ${#cuts[@]} -gt 0 ]]; then
    hints=$out/in/stages
    mkdir -p "$hints"
    for file in "$stages"/*; do
        stage=$hints/${file##*/}
        if [[ $file != *.v ]]; then
            cp "$file" "$stage"
            continue
        fi
        { cat "$file"; grep -v '^/\*' "$out/in/ref.v.boxes" || true; } > "$stage"
        if [[ ${#cuts[@]} -gt 0 ]]; then
            python3 "$tools/equiv_cut.py" --top "$level" "${cuts[@]}" "$stage" "$stage.cut"
            mv "$stage.cut" "$stage"
        fi
    done
fi

# ===========================================================================
# Job
# ===========================================================================
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }

# Lockup latches of the chains have no partner in the RTL, and several
# clocks meet at the mux arms, so the rule against unmatched pulses is off.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(quoted "${libs[@]}")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(quoted "${clocks[@]}")]"
    echo "constants: {$(printf '%s, ' "${holds[@]}" | sed 's/=/: /g; s/, $//')}"
    echo "clock_gates: as_enables"
    echo "control_rule: off"
    echo "hints: ['$hints']"
    echo "budget_wall_s: $budget"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml

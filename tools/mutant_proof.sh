#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# mutant_proof.sh : eqcheck of a mutated RTL copy against the RTL
# ---------------------------------------------------------------------------
# Usage: tools/mutant_proof.sh [--clock NAME] [--param NAME=VALUE]... [--budget SECONDS]
#                              [--control-rule-off] PATCH TOP OUT SOURCE...
set -euo pipefail

# Exit 1 is kept for a difference that the proof shows, so every other
# failure ends with 3.
trap 'exit 3' ERR
clock=clk_core
params=()
budget=1800
control_rule=on
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --clock)            clock=$2 ;;
        --param)            params+=(-G "$2") ;;
        --budget)           budget=$2 ;;
        --control-rule-off) control_rule=off; shift; continue ;;
        *)                  echo "mutant_proof.sh: unknown option $1" >&2; exit 64 ;;
    esac
    shift 2
done
patch_file=$(realpath "$1")
top=$2
out=$3
shift 3
sources=("$@")
threads=${MUTANT_THREADS:-4}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for lib in "$kit"/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib; do
    libs+=("$lib")
done
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done

rm -rf "$out"
mkdir -p "$out/mutant" "$out/net"
out=$(realpath "$out")

# ===========================================================================
# Mutated copy
# ===========================================================================
cp -r rtl "$out/mutant/"
patch -d "$out/mutant" -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < "$patch_file"

# A patch that changes no file of the proof would pass unseen.
for file in $(sed -n 's|^+++ b/||p' "$patch_file"); do
    if ! printf '%s\n' "${sources[@]}" | grep -qxF "$file"; then
        echo "mutant_proof.sh: $file is not among the sources of $top" >&2
        exit 3
    fi
    if cmp -s "$file" "$out/mutant/$file"; then
        echo "mutant_proof.sh: $file is unchanged" >&2
        exit 3
    fi
done

mutated=()
for source in "${sources[@]}"; do
    case $source in
        rtl/*) mutated+=("$out/mutant/$source") ;;
        *)     mutated+=("$source") ;;
    esac
done

# ===========================================================================
# Mutant netlist
# ===========================================================================
gatesyn --top "$top" "${lib_options[@]}" ${params[@]+"${params[@]}"} --same-polarity \
    --threads "$threads" --stages "$out/net/stages" -o "$out/net/net.v" \
    "${mutated[@]}" > "$out/net/synth.log" 2>&1 \
    || { tail -5 "$out/net/synth.log"; exit 3; }

# ===========================================================================
# Proofs
# ===========================================================================
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }

# A mutant that drops a reset or a clear is equal only from a reset on, so
# each proof starts from one clock cycle with rst_core_n low and pairs no
# registers by name.
prove() {
    local name=$1
    local dir=$out/$1
    shift
    mkdir -p "$dir/in/net"
    gatesyn ref --top "$top" "${lib_options[@]}" ${params[@]+"${params[@]}"} \
        --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" "$@" > "$dir/ref.log" 2>&1 \
        || { tail -5 "$dir/ref.log"; return 3; }
    touch "$dir/in/ref.v.boxes"
    cp "$out/net/net.v" "$dir/in/net/net.v"

    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(quoted "${libs[@]}")]"
        echo "mode: reset"
        echo "reset: {rst_core_n: 0}"
        echo "reset_cycles: 1"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['$clock']"
        echo "hints: ['$out/net/stages']"
        echo "budget_wall_s: $budget"
        echo "threads: $threads"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        [[ $control_rule == on ]] || echo "control_rule: off"
    } > "$dir/job.yaml"

    # The time-out only guards against a run that ignores its own budget.
    local status=0
    (cd "$dir" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep 'Verdict:' "$dir/run.log" | tail -1 | sed "s|^|$name: |" || echo "$name: no verdict (exit $status)"
    case $status in
        0) grep -q 'Verdict: EQUIVALENT (exit 0)' "$dir/run.log" || return 3 ;;
        1) grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' "$dir/run.log" || return 3 ;;
    esac
    return $status
}

# chain: the netlist is the mutated RTL, so that the main proof is about the
# mutant and not about a synthesis fault
status=0
prove chain "${mutated[@]}" || status=$?
if [[ $status -ne 0 ]]; then
    echo "mutant_proof.sh: the mutant netlist is not proved equal to the mutated RTL (exit $status)" >&2
    exit 3
fi

# main: the RTL as it stands against the mutant netlist
prove main "${sources[@]}" || exit $?

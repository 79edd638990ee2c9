#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equivalence.sh    eqcheck of the RTL, synthesis and layout netlists
# ------------------------------------------------------------------------------

set -euo pipefail

top=$DESIGN_NAME

# eqcheck refuses paths through a symbolic link, and build/ usually is one.
# It also wants its inputs one folder below the folder it runs in.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")

inside() {
    local path
    path=$(realpath --relative-to="$work" "$1")
    case $path in
        ../*|/*|*/*/*) echo "equivalence: $1 must lie one folder below $EQUIV_DIR" >&2; exit 1 ;;
    esac
    echo "$path"
}

synthesized=$(inside "$EQUIV_SYNTH_NETLIST")
placed=$(inside "$EQUIV_NETLIST")

libraries=("$SLOW_LIB" $MACRO_SLOW_LIBS)
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

quoted() {
    local item list=
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "[$list]"
}

mapped() {
    local setting map=
    for setting in "$@"; do
        map+="${map:+, }${setting%%=*}: ${setting#*=}"
    done
    echo "{$map}"
}

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

mkdir -p "$work/reference"
removed=()
for port in $EQUIV_REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
# Array bits are named as synthesis names them (read_rtl -arrays bits)
gatesyn ref --top "$top" --names slang "${library_options[@]}" "${removed[@]}" --threads "$THREADS" \
    --findings "$work/reference/findings.txt" -o "$work/reference/$top.v" $EQUIV_SOURCES \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# An x of the reference may take any value only where the findings show one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt"; then
    golden_x=dont_care
fi

# ------------------------------------------------------------------------------
# Hints
# ------------------------------------------------------------------------------

hints=
rm -rf "$work/stages"
if [ -f "$EQUIV_STAGES/ladder.txt" ]; then
    cp -r "$EQUIV_STAGES" "$work/stages"
    hints="['stages']"
else
    echo "equivalence: no stages in $EQUIV_STAGES, the RTL job runs without hints"
fi

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# The proof runs through the synthesis netlist, because a single job from the
# RTL to the placed netlist found no register relation within 22 minutes.
common_keys() {
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "clock: $(quoted $EQUIV_CLOCKS)"
    if [ "$(wc -w <<< "$EQUIV_CLOCKS")" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$EQUIV_HELD" ]; then
        echo "constants: $(mapped $EQUIV_HELD)"
    fi
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET_S"
}

{
    echo "input_paths:"
    echo "  - ['reference/$top.v', 'reference/$top.v.boxes']"
    echo "  - ['$synthesized', 'reference/$top.v.boxes']"
    common_keys
    echo "mode: replace"
    echo "reset: $(mapped $EQUIV_RESETS)"
    echo "reset_cycles: 4"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    if [ -n "$hints" ]; then
        echo "hints: $hints"
    fi
    echo "report_json: rtl_synth.json"
    echo "log_file: rtl_synth.log"
} > "$work/rtl_synth.yaml"

{
    echo "input_paths:"
    echo "  - ['$synthesized']"
    echo "  - ['$placed']"
    common_keys
    echo "report_json: synth_placed.json"
    echo "log_file: synth_placed.log"
} > "$work/synth_placed.yaml"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Only exit 0 is a proof. 1 is a difference, 2 no answer, 3 to 5 a refusal.
failed=0
for job in rtl_synth synth_placed; do
    status=0
    (cd "$work" && eqcheck --config "$job.yaml") > "$work/$job.out" 2>&1 || status=$?
    verdict=$(grep -o 'Verdict: .*' "$work/$job.out" | tail -1 | cut -c1-160)
    echo "equivalence $job: exit $status, ${verdict:-no verdict} (see $EQUIV_DIR/$job.out)"
    if [ "$status" -ne 0 ]; then
        failed=1
    fi
done
exit $failed

#!/usr/bin/env bash
# ==============================================================================
# fourstate.sh
# Four-state RTL simulation in poppy
# ==============================================================================

# Usage: tools/fourstate.sh OUT_DIR RTL_FILE...
# FOURSTATE_BENCH names another copy of the bench, such as a revision's
set -uo pipefail

out=$1
shift
mkdir -p "$out"
log=$out/fourstate.log
limit=${FOURSTATE_TIMEOUT_S:-600}

bench=${FOURSTATE_BENCH:-tests/fourstate/fourstate_tb.sv}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

verdict() {
    echo "fourstate: $1 ($2), log $log"
    [[ $1 == PASS ]]
    exit $?
}

# Inputs
if [[ $# -eq 0 ]]; then
    verdict FAIL "no RTL files given"
fi
for file in "$bench" "$@" "${models[@]}"; do
    [[ -f $file ]] || verdict FAIL "missing $file"
done

# Simulation
start=$SECONDS
timeout "$limit" poppy sim --top fourstate_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
    "$bench" "$@" "${models[@]}" >"$log" 2>&1
status=$?
took="$((SECONDS - start)) s"

# Verdict
if [[ $status -eq 124 ]]; then
    verdict FAIL "timed out after $limit s"
fi
summary=$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" | tail -n 1)
grep '^FOURSTATE ERROR' "$log" | head -n 5
if [[ $status -ne 0 ]]; then
    verdict FAIL "exit $status, ${summary:-no summary}, $took"
fi
if [[ $summary != "FOURSTATE PASS" ]] || grep -q '^FOURSTATE FAIL' "$log"; then
    verdict FAIL "${summary:-no summary}, $took"
fi
verdict PASS "$(grep -m1 -oE '[0-9]+ output checks' "$log"), $took"

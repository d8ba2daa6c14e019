#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift simulation of a netlist in poppy
# ==============================================================================

# Usage: tools/scan_shift.sh OUT_DIR NETLIST LENGTH...
# with the expected length of chain 0, 1 and so on
set -uo pipefail

out=$1
netlist=$2
shift 2
mkdir -p "$out"
log=$out/scan_shift.log
limit=${SCAN_SHIFT_TIMEOUT_S:-900}

bench=tests/scan/scan_shift_tb.sv
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

verdict() {
    echo "scan shift: $1 ($2), log $log"
    [[ $1 == PASS ]]
    exit $?
}

# Inputs
for file in "$bench" "$netlist" "${models[@]}"; do
    [[ -f $file ]] || verdict FAIL "missing $file"
done
lengths=()
chain=0
for length in "$@"; do
    lengths+=("+length$chain=$length")
    chain=$((chain + 1))
done

# Simulation from unknown, without the cells' timing
start=$SECONDS
timeout "$limit" poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
    "$bench" "$netlist" "${models[@]}" "${lengths[@]}" >"$log" 2>&1
status=$?
took="$((SECONDS - start)) s"

# Verdict
if [[ $status -eq 124 ]]; then
    verdict FAIL "timed out after $limit s"
fi
summary=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -n 1)
grep -E '^SCAN (chain|ERROR)' "$log"
if [[ $status -ne 0 ]]; then
    verdict FAIL "exit $status, ${summary:-no summary}, $took"
fi
if [[ $summary != "SCAN PASS" ]] || grep -q '^SCAN FAIL' "$log"; then
    verdict FAIL "${summary:-no summary}, $took"
fi
verdict PASS "$# chains, $took"

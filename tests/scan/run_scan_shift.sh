#!/usr/bin/env bash
# ==============================================================================
# run_scan_shift.sh
# Chain lengths of a netlist and its shift simulation
# ==============================================================================

# Usage: tests/scan/run_scan_shift.sh NETLIST OUT_DIR [REPORT]
# with SCAN_SHIFT_RUN set. REPORT is the flow log that gives the stitched chain
# lengths, and without it the lengths are taken from the netlist alone.
set -u
netlist=$1
out=$2
report=${3:-}

verdict() {
    echo "scan chains: $1 ($2)"
    [[ $1 == PASS ]]
    exit $?
}

# Chains traced in the netlist
mkdir -p "$out"
rm -f "$out/lengths" "$out/chains.txt"
[[ -f $netlist ]] || verdict FAIL "missing $netlist"
report_option=()
if [[ -n $report ]]; then
    [[ -f $report ]] || verdict FAIL "missing $report"
    report_option=(--report "$report")
fi
python3 tests/scan/trace_chains.py "$netlist" "${report_option[@]}" \
    --table "$out/chains.txt" --lengths "$out/lengths"
trace_status=$?
[[ -s $out/lengths ]] || verdict FAIL "no expected length for every chain, see $out/chains.txt"

# Shift, which is run even where the trace found a fault, to show what the
# tester would see
$SCAN_SHIFT_RUN "$out/sim" "$netlist" $(cat "$out/lengths")
shift_status=$?

if [[ $trace_status -ne 0 || $shift_status -ne 0 ]]; then
    verdict FAIL "trace exit $trace_status, shift exit $shift_status, table $out/chains.txt"
fi
verdict PASS "lengths $(cat "$out/lengths"), table $out/chains.txt"

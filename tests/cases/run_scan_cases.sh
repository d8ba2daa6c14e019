#!/usr/bin/env bash
# ==============================================================================
# run_scan_cases.sh
# The scan shift check must fail on each broken chain
# ==============================================================================

# Needs SCAN_NETLIST (a good stitched netlist), SCAN_REPORT (its flow log with
# the chain lengths), SCAN_CASES_OUT and SCAN_SHIFT_RUN
set -u
cases=$(dirname "$0")
failures=0

# The good netlist must match its report, whose lengths the cases expect
if [[ -z ${SCAN_REPORT:-} || ! -f $SCAN_REPORT ]]; then
    echo "scan cases: FAIL (no report of the chain lengths: '${SCAN_REPORT:-}')"
    exit 1
fi
mkdir -p "$SCAN_CASES_OUT"
if ! python3 tests/scan/trace_chains.py "$SCAN_NETLIST" --report "$SCAN_REPORT" \
        --table "$SCAN_CASES_OUT/good_chains.txt" --lengths "$SCAN_CASES_OUT/good_lengths"; then
    echo "scan cases: FAIL (the good netlist does not trace to its report)"
    exit 1
fi
read -r -a good <"$SCAN_CASES_OUT/good_lengths"

python3 "$cases/scan_netlist_mutations.py" "$SCAN_NETLIST" "$SCAN_CASES_OUT" || exit 1

# expect_scan_fail NAME PATTERN: the check must exit non-zero and the
# simulation must print PATTERN
expect_scan_fail() {
    local name=$1 pattern=$2
    local out=$SCAN_CASES_OUT/$name
    tests/scan/run_scan_shift.sh "$out/$(basename "$SCAN_NETLIST")" "$out/check" "$SCAN_REPORT" \
        >"$out/check.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -q "$pattern" "$out/check/sim/scan_shift.log" 2>/dev/null; then
        echo "case scan_$name: failed as expected (exit $status)"
        grep -m 1 "$pattern" "$out/check/sim/scan_shift.log" | sed 's/^/    /'
        grep '^trace:' "$out/check.log" | head -n 2 | sed 's/^/    /'
    else
        echo "case scan_$name: NOT caught (exit $status), see $out/check.log"
        failures=$((failures + 1))
    fi
}

expect_scan_fail cut  "SCAN ERROR chain 3: scan_in\[3\] never arrives"
expect_scan_fail swap "SCAN ERROR chain 0: scan_in\[0\] never arrives at scan_out\[0\].*scan_in\[1\] arrives"
expect_scan_fail skip "SCAN ERROR chain 5: scan_in to scan_out in $((good[5] - 1)) cycles, expected ${good[5]}\$"

if [[ $failures -eq 0 ]]; then
    echo "scan cases: PASS (3 caught)"
else
    echo "scan cases: FAIL ($failures of 3 not caught)"
fi
exit $((failures > 0))

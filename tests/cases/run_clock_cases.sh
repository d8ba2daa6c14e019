#!/usr/bin/env bash
# ==============================================================================
# run_clock_cases.sh
# The clock check must fail on each bad routed layout
# ==============================================================================

# Needs PNR_RUN, OPENROAD, the flow's FLOW_ variables (FLOW_OUT holding
# final.odb) and the CHECK_ variables of the clock check. Each bad layout is
# made from the final database by the router and written to FLOW_OUT/cases.
set -u
cases=$(dirname "$0")
scratch=$FLOW_OUT/cases
mkdir -p "$scratch"
failures=0

# expect_fail MODE PATTERN: the check must exit 1 on the layout of MODE, and
# print PATTERN, which names the one figure that MODE spoils
expect_fail() {
    local mode=$1 pattern=$2
    local def=$scratch/clock_$mode.def
    local log=$scratch/clock_$mode.log
    MUTATE_MODE=$mode MUTATE_OUT=$def $PNR_RUN "$cases/clock_mutations.tcl" >"$scratch/mutate_clock_$mode.log" 2>&1
    if [[ ! -s $def ]]; then
        echo "case clock_$mode: no bad layout, see $scratch/mutate_clock_$mode.log"
        failures=$((failures + 1))
        return
    fi
    CHECK_DEF=$def $PNR_RUN scripts/check_clock.tcl >"$log" 2>&1
    local status=$?
    local failed
    failed=$(grep -c '^clock: .* FAIL$' "$log")
    if [[ $status -eq 1 ]] && grep -q "$pattern" "$log" && [[ $failed -eq 1 ]]; then
        echo "case clock_$mode: failed as expected: $(grep -m1 "$pattern" "$log")"
    else
        echo "case clock_$mode: NOT caught as the one failure (exit $status, $failed figures failed), see $log"
        failures=$((failures + 1))
    fi
}

expect_fail sink  "^clock: skew_ns .* FAIL$"
expect_fail root  "^clock: insertion_ns .* FAIL$"
expect_fail metal "^clock: trunk_share .* FAIL$"
expect_fail fill  "^clock: metal_fill .* FAIL$"

exit $failures

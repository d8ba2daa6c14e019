#!/usr/bin/env bash
# ==============================================================================
# run_feed_cases.sh
# The feed-point generator must fail on its bad inputs
# ==============================================================================

# Needs FEED_CASES_OUT, a scratch folder.
set -u
cases=$(dirname "$0")
scratch=$FEED_CASES_OUT
mkdir -p "$scratch"
failures=0

# expect_fail NAME DEF PATTERN: the generator must exit non-zero and print PATTERN
expect_fail() {
    local name=$1 def=$2 pattern=$3
    local log=$scratch/$name.log
    python3 scripts/feed_points.py "$def" "$scratch/$name.toml" >"$log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -q "$pattern" "$log"; then
        echo "case $name: failed as expected ($(grep "$pattern" "$log"))"
    else
        echo "case $name: NOT caught (exit $status), see $log"
        failures=$((failures + 1))
    fi
}

# A VSS stripe that stops short of the first VSS strap
expect_fail short_stripe "$cases/feed_short_stripe.def" "meets no strap"

# No VSS stripe at all
grep -v "60080\|20080" "$cases/feed_short_stripe.def" >"$scratch/no_ground.def"
expect_fail no_ground "$scratch/no_ground.def" "no TopMetal1 stripe of VSS"

# No special nets
grep -v "SPECIALNETS" "$cases/feed_short_stripe.def" >"$scratch/no_specialnets.def"
expect_fail no_specialnets "$scratch/no_specialnets.def" "no UNITS or no SPECIALNETS"

exit $failures

#!/usr/bin/env bash
# ==============================================================================
# run_abstract_cases.sh
# The abstract check must fail on each bad abstract
# ==============================================================================

# Needs OPENROAD and the abstract check's CHECK_ variables, CHECK_ABSTRACT
# naming the good abstract. VIEWS_OUT holds the writer's own abstract
# (mayapple_cac_raw.lef), and the bad copies go to VIEWS_OUT/cases.
set -u
cases=$(dirname "$0")
scratch=$VIEWS_OUT/cases
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

if ! python3 "$cases/abstract_mutations.py" "$CHECK_ABSTRACT" "$scratch"; then
    echo "case abstract: no bad copies made"
    exit 1
fi

# expect_fail NAME LEF PATTERN: the check must exit 1 on LEF and print PATTERN
expect_fail() {
    local name=$1 lef=$2 pattern=$3
    local log=$scratch/$name.log
    CHECK_ABSTRACT=$lef "$OPENROAD" -no_splash -exit scripts/check_abstract.tcl >"$log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -q -- "$pattern" "$log"; then
        echo "case $name: failed as expected ($(grep -c -- "$pattern" "$log") lines match '$pattern')"
    else
        echo "case $name: NOT caught (exit $status), see $log"
        failures=$((failures + 1))
    fi
}

expect_fail abstract_bloated      "$VIEWS_OUT/mayapple_cac_raw.lef"         "FAIL  track"
expect_fail abstract_track_closed "$scratch/abstract_track_closed.lef"  "FAIL  track  y = 840.000"
expect_fail abstract_chip_layer   "$scratch/abstract_chip_layer.lef"    "FAIL  chip_layer"
expect_fail abstract_supply       "$scratch/abstract_supply_buried.lef" "FAIL  buried  VDD"
expect_fail abstract_opening      "$scratch/abstract_opening.lef"       "FAIL  opening  Metal4"
expect_fail abstract_pin_moved    "$scratch/abstract_pin_moved.lef"     "FAIL  pin  vin_data\[0\] is at"

# A pin order that can't be read fails too
CHECK_PINS=$scratch/missing.pins expect_fail abstract_no_pin_order "$CHECK_ABSTRACT" "FAIL  error"

exit $failures

#!/usr/bin/env bash
# ==============================================================================
# run_chip_layer_cases.sh
# The chip-layer check must fail on shapes on the chip's layers
# ==============================================================================

# Needs CASES_OUT, a scratch folder, KLAYOUT and MAP_FILE.
set -u
scratch=$CASES_OUT
mkdir -p "$scratch"
failures=0
top=mayapple_cac

$KLAYOUT -zz -rd out="$scratch" -rd top=$top -r tests/cases/chip_layer_gds.py || exit 1

# check NAME EXPECTED: run the check on NAME.gds and compare its exit status
check() {
    local name=$1 expected=$2
    local log=$scratch/$name.log
    $KLAYOUT -zz -rd gds_file="$scratch/$name.gds" -rd top=$top -rd map_file="$MAP_FILE" \
        -rd layers="TopVia2 TopMetal2" -r scripts/check_chip_layers.py >"$log" 2>&1
    local status=$?
    if [[ $expected == fail && $status -ne 0 ]] && grep -q "chip layers: FAIL" "$log"; then
        echo "case $name: failed as expected ($(grep -v ' 0 shapes' "$log" | grep 'shapes' | head -1))"
    elif [[ $expected == pass && $status -eq 0 ]] && grep -q "chip layers: PASS" "$log"; then
        echo "case $name: passed as expected"
    else
        echo "case $name: NOT as expected ($expected, exit $status), see $log"
        failures=$((failures + 1))
    fi
}

check clean pass
check top_metal2 fail
check top_via2 fail

exit $failures

#!/usr/bin/env bash
# ==============================================================================
# run_exception_cases.sh
# The exception cover must fail on a widened crossing
# ==============================================================================

# Needs EXCEPTION_NETLIST, FUNC_SDC and CASES_OUT. The committed functional
# constraints must pass, and each bad copy must fail with its crossing
# exception named: number 8 (the bound into pix_clk) or 9 (its false path).
# A bound from every input also starts at scan_mode and scan_en, so the case
# analyses on those ports are named beside it.
set -u
cases=$(dirname "$0")
mkdir -p "$CASES_OUT"
status=0

cover() {
    ${MAKE:-make} --no-print-directory exception-cover EXCEPTION_MODES=func EXCEPTION_SDC_func="$1" \
        EXCEPTION_DIR="$2" EXCEPTION_NETLIST="$EXCEPTION_NETLIST" >"$2.log" 2>&1
}

if cover "$FUNC_SDC" "$CASES_OUT/good"; then
    echo "case good: passed as expected"
else
    echo "case good: FAILED on the committed constraints, see $CASES_OUT/good.log"
    status=1
fi

for case in widen:8 full:9; do
    name=${case%:*}
    number=${case#*:}
    bad=$CASES_OUT/$name.sdc
    if ! tclsh "$cases/exception_mutations.tcl" "$FUNC_SDC" "$name" "$bad"; then
        echo "case $name: no bad constraints"
        status=1
        continue
    fi
    cover "$bad" "$CASES_OUT/$name"
    result=$?
    failed=$(grep -c '^exception_cover: func: exception [0-9]* ' "$CASES_OUT/$name.log")
    if [[ $result -ne 0 ]] && grep -q "^exception_cover: func: exception $number " "$CASES_OUT/$name.log"; then
        echo "case $name: failed as expected ($failed exceptions failed): $(grep -m1 "^exception_cover: func: exception $number " "$CASES_OUT/$name.log")"
    else
        echo "case $name: NOT caught at exception $number (exit $result, $failed exceptions failed), see $CASES_OUT/$name.log"
        status=1
    fi
done
exit $status

#!/usr/bin/env bash
# ==============================================================================
# run_place_cases.sh
# The placement stage must fail on each bad input
# ==============================================================================

# Needs FLOW_OUT (holding pdn.odb), FLOW_SDC, PNR_RUN and the flow's other
# FLOW_ variables. Each case places in a scratch folder of its own.
set -u
cases=$(dirname "$0")
stage=flow/mayapple_cac/place.tcl
good=$FLOW_OUT
failures=0

# expect_place_fail NAME SDC PATTERN: placement from NAME/pdn.odb must exit
# non-zero, print PATTERN and save no database
expect_place_fail() {
    local name=$1 sdc=$2 pattern=$3
    local out=$good/cases/place_$name
    local log=$out/place.log
    FLOW_OUT=$out FLOW_SDC=$sdc $PNR_RUN $stage >"$log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -q "$pattern" "$log" && [[ ! -e $out/place.odb ]]; then
        echo "case place_$name: failed as expected (exit $status): $(grep -m1 "$pattern" "$log")"
    else
        echo "case place_$name: NOT caught (exit $status), see $log"
        failures=$((failures + 1))
    fi
}

# scratch NAME: a fresh folder holding the good grid database
scratch() {
    rm -rf "$good/cases/place_$1"
    mkdir -p "$good/cases/place_$1"
    cp "$good/pdn.odb" "$good/cases/place_$1/pdn.odb"
}

# An SDC line whose port pattern matches nothing
scratch sdc_unmatched
sed 's/get_ports vout_\*/get_ports vout_pixel_*/' "$FLOW_SDC" >"$good/cases/place_sdc_unmatched/func.sdc"
expect_place_fail sdc_unmatched "$good/cases/place_sdc_unmatched/func.sdc" "warnings in"

# Video outputs without an output delay, so they are unconstrained endpoints
scratch unconstrained
grep -v 'set_output_delay.*vout_' "$FLOW_SDC" >"$good/cases/place_unconstrained/func.sdc"
expect_place_fail unconstrained "$good/cases/place_unconstrained/func.sdc" "check_setup found"

# A bank moved over its partner, and a macro cut off from the grid
for mode in macro supply; do
    scratch $mode
    MUTATE_ODB=$good/pdn.odb MUTATE_OUT=$good/cases/place_$mode/pdn.odb MUTATE_MODE=$mode \
        $PNR_RUN "$cases/place_mutations.tcl" >"$good/cases/place_$mode/mutate.log" 2>&1
done
expect_place_fail macro "$FLOW_SDC" "macro faults"
expect_place_fail supply "$FLOW_SDC" "Check connectivity failed on VDD"

exit $failures

#!/usr/bin/env bash
# ==============================================================================
# run_model_cases.sh
# The model check must fail on each bad model
# ==============================================================================

# Needs OPENROAD and the CHECK_ variables of the model check, with CHECK_VIEWS
# holding the built views and CHECK_LOAD_END the checked output load. Each
# bad model is a copy of the functional slow model, written to
# CHECK_VIEWS/cases.
set -u
cases=$(dirname "$0")
scratch=$CHECK_VIEWS/cases
mkdir -p "$scratch"
good=$CHECK_VIEWS/mayapple_cac_func_slow_1p08V_125C.lib
failures=0

# check_bad NAME MODEL: the model check of func slow on MODEL, logged to NAME.log
check_bad() {
    CHECK_MODE=func CHECK_CORNER=slow CHECK_MODEL=$2 CHECK_OUT=$scratch \
        "$OPENROAD" -no_splash -exit scripts/check_models.tcl >"$scratch/$1.log" 2>&1
}

# ------------------------------------------------------------------------------
# Arc edited
# ------------------------------------------------------------------------------

# The setup of vin_valid 50 ps easier must fail on that setup alone, at each
# of the check's four points
bad=$scratch/model_arc.lib
log=$scratch/check_model_arc.log
if ! python3 "$cases/model_arc_edit.py" "$good" "$bad" vin_valid setup_rising -0.05; then
    echo "case model_arc: no bad model"
    exit 1
fi
check_bad check_model_arc "$bad"
status=$?
failed=$(grep -c '^models: func slow: [a-z_]* of .* FAIL$' "$log")
caught=$(grep -c '^models: func slow: setup of vin_valid at .* FAIL$' "$log")
if [[ $status -eq 1 && $caught -eq 4 && $failed -eq 4 ]]; then
    echo "case model_arc: failed as expected at all 4 points: $(grep -m1 '^models: func slow: setup of vin_valid' "$log")"
else
    echo "case model_arc: NOT caught as the only failures (exit $status, $failed figures failed, $caught of them vin_valid), see $log"
    failures=$((failures + 1))
fi

# ------------------------------------------------------------------------------
# Output load above the checked one
# ------------------------------------------------------------------------------

# vout_valid allowed 0.3 pF, the model writer's own limit, must fail on that
# pin alone
bad=$scratch/model_load.lib
log=$scratch/check_model_load.log
sed '/pin("vout_valid")/,/max_capacitance/ s/max_capacitance : [0-9.]*;/max_capacitance : 0.30000;/' "$good" >"$bad"
if cmp -s "$good" "$bad"; then
    echo "case model_load: no bad model, vout_valid's max_capacitance was not found"
    exit 1
fi
check_bad check_model_load "$bad"
status=$?
failed=$(grep -c '^models: func slow: output .* FAIL$' "$log")
caught=$(grep -c "^models: func slow: output vout_valid allows 0.30000 pF, above the $CHECK_LOAD_END pF checked FAIL$" "$log")
if [[ $status -eq 1 && $caught -eq 1 && $failed -eq 1 ]]; then
    echo "case model_load: failed as expected: $(grep -m1 '^models: func slow: output vout_valid' "$log")"
else
    echo "case model_load: NOT caught as the only failure (exit $status, $failed outputs failed, $caught of them vout_valid), see $log"
    failures=$((failures + 1))
fi

exit $failures

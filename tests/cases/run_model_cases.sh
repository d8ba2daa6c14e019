#!/usr/bin/env bash
# ==============================================================================
# run_model_cases.sh
# The model check must fail on a model with one arc edited
# ==============================================================================

# Needs OPENROAD and the CHECK_ variables of the model check, with CHECK_VIEWS
# holding the built views. The bad model is the functional slow model with
# the setup of vin_valid 50 ps easier, written to CHECK_VIEWS/cases. It must
# fail on that setup alone, at each of the check's four points.
set -u
cases=$(dirname "$0")
scratch=$CHECK_VIEWS/cases
mkdir -p "$scratch"
good=$CHECK_VIEWS/mayapple_cac_func_slow_1p08V_125C.lib
bad=$scratch/mayapple_cac_func_slow_1p08V_125C.lib
log=$scratch/check_model_arc.log

if ! python3 "$cases/model_arc_edit.py" "$good" "$bad" vin_valid setup_rising -0.05; then
    echo "case model_arc: no bad model"
    exit 1
fi

CHECK_MODE=func CHECK_CORNER=slow CHECK_MODEL=$bad CHECK_OUT=$scratch \
    "$OPENROAD" -no_splash -exit scripts/check_models.tcl >"$log" 2>&1
status=$?
failed=$(grep -c '^models: func slow: [a-z_]* of .* FAIL$' "$log")
caught=$(grep -c '^models: func slow: setup of vin_valid at .* FAIL$' "$log")
if [[ $status -eq 1 && $caught -eq 4 && $failed -eq 4 ]]; then
    echo "case model_arc: failed as expected at all 4 points: $(grep -m1 '^models: func slow: setup of vin_valid' "$log")"
    exit 0
fi
echo "case model_arc: NOT caught as the only failures (exit $status, $failed figures failed, $caught of them vin_valid), see $log"
exit 1

#!/usr/bin/env bash
# ==============================================================================
# run_trial_cases.sh
# The trial top must fail on each bad view
# ==============================================================================

# Needs OPENROAD, PNR_RUN, the trial's TRIAL_ variables for one mode
# (TRIAL_MODE, TRIAL_SDC, TRIAL_MODELS) and VIEWS_OUT, which holds the
# writer's own abstract. Each case changes one view of a good set.
set -u
cases=$(dirname "$0")
scratch=$VIEWS_OUT/cases
mkdir -p "$scratch"
failures=0

# expect_fail NAME PATTERN: the trial must exit 1 and print PATTERN
expect_fail() {
    local name=$1 pattern=$2
    local log=$scratch/$name.log
    TRIAL_OUT=$scratch/$name "$OPENROAD" -no_splash -exit scripts/top_trial.tcl >"$log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -q -- "$pattern" "$log"; then
        echo "case $name: failed as expected ($(grep -c -- "$pattern" "$log") lines match '$pattern')"
    else
        echo "case $name: NOT caught (exit $status), see $log"
        failures=$((failures + 1))
    fi
}

# A pin moved two tracks along its edge
if [[ ! -s $scratch/abstract_pin_moved.lef ]]; then
    python3 "$cases/abstract_mutations.py" "$TRIAL_ABSTRACT" "$scratch" || exit 1
fi
TRIAL_ABSTRACT=$scratch/abstract_pin_moved.lef expect_fail trial_pin_moved "vin_data\[0\] has no Metal3 shape"

# A model cut off halfway
first_model=${TRIAL_MODELS%% *}
head -c $(($(stat -c %s "$first_model") / 2)) "$first_model" >"$scratch/model_cut.lib"
TRIAL_MODELS="$scratch/model_cut.lib ${TRIAL_MODELS#* }" expect_fail trial_model_cut "can't be read"

# Constraints without the video output delays, vout_eol among them
grep -v 'set_output_delay.*vout_' "$TRIAL_SDC" >"$scratch/no_vout_eol.sdc"
if cmp -s "$TRIAL_SDC" "$scratch/no_vout_eol.sdc"; then
    echo "case trial_unconstrained: the constraints have no video output delay to remove"
    exit 1
fi
TRIAL_SDC=$scratch/no_vout_eol.sdc expect_fail trial_unconstrained "port vout_eol is not constrained"

# Constraints that source a file of the machine
{ echo "source /dev/null"; cat "$TRIAL_SDC"; } >"$scratch/sourcing.sdc"
TRIAL_SDC=$scratch/sourcing.sdc expect_fail trial_sourcing "constraints source a file"

# Constraints with a load given by a variable
{ cat "$TRIAL_SDC"; echo "set reg_load 0.010"; echo 'set_load $reg_load [get_ports reg_ack]'; } >"$scratch/variable.sdc"
TRIAL_SDC=$scratch/variable.sdc expect_fail trial_variable "not plain SDC: set_load \$reg_load"

# Constraints with a load given by an expression
{ cat "$TRIAL_SDC"; echo 'set_load [expr {2 * 0.010}] [get_ports reg_ack]'; } >"$scratch/expression.sdc"
TRIAL_SDC=$scratch/expression.sdc expect_fail trial_expression "not plain SDC: set_load \[expr"

# The routing trial on the writer's own abstract, which blocks every layer
log=$scratch/route_bloated.log
TRIAL_ABSTRACT=$VIEWS_OUT/mayapple_cac_raw.lef TRIAL_OUT=$scratch/route_bloated \
    $PNR_RUN scripts/top_route_trial.tcl >"$log" 2>&1
status=$?
if [[ $status -eq 1 ]] && grep -q "does not cross the block" "$log"; then
    echo "case route_bloated: failed as expected ($(grep -c "FAIL  " "$log") failures)"
else
    echo "case route_bloated: NOT caught (exit $status), see $log"
    failures=$((failures + 1))
fi

exit $failures

#!/usr/bin/env bash
# ==============================================================================
# run_layout_cases.sh
# Each layout check must fail on its bad input
# ==============================================================================

# Needs CHECK_LEFS, CHECK_RULES, FLOW_OUT (holding place.def) and OPENROAD.
set -u
cases=$(dirname "$0")
scratch=$FLOW_OUT/cases
mkdir -p "$scratch"
failures=0

# expect_fail NAME SCRIPT DEF PATTERN: the script must exit 1 and print PATTERN
expect_fail() {
    local name=$1 script=$2 def=$3 pattern=$4
    local log=$scratch/$name.log
    CHECK_DEF=$def "$OPENROAD" -no_splash -exit "$script" >"$log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -q "$pattern" "$log"; then
        echo "case $name: failed as expected ($(grep -c "$pattern" "$log") lines match '$pattern')"
    else
        echo "case $name: NOT caught (exit $status), see $log"
        failures=$((failures + 1))
    fi
}

expect_fail reserved_track_shapes scripts/check_reserved_tracks.tcl \
    "$cases/reserved_track_shapes.def" "reserved: FAIL"

# Fill on a reserved track, beside fill that keeps its spacing
expect_fail reserved_track_fill scripts/check_reserved_tracks.tcl \
    "$cases/reserved_track_fill.def" "reserved: fill "

expect_fail padding_abutted scripts/check_padding.tcl \
    "$cases/padding_abutted.def" "padding: FAIL"

MUTATE_DEF=$FLOW_OUT/place.def MUTATE_OUT=$scratch/floorplan_mutated.def \
    "$OPENROAD" -no_splash -exit "$cases/check_floorplan_mutations.tcl" >"$scratch/mutate_floorplan.log" 2>&1
expect_fail floorplan_mutated scripts/check_floorplan.tcl \
    "$scratch/floorplan_mutated.def" "FAIL  macros\|FAIL  pins"

MUTATE_DEF=$FLOW_OUT/place.def MUTATE_OUT=$scratch/pins_swapped.def MUTATE_MODE=swap \
    "$OPENROAD" -no_splash -exit "$cases/check_floorplan_mutations.tcl" >"$scratch/mutate_pins.log" 2>&1
expect_fail pins_swapped scripts/check_floorplan.tcl \
    "$scratch/pins_swapped.def" "FAIL  pin_order .*vin_data\[3\] on west Metal3"

# The floorplan stops on a port without a row, a row without a port and a
# line that is no row
PIN_ROWS_CASE=missing PIN_ROWS_OUT=$scratch/pins_missing.pins \
    expect_fail pin_row_missing "$cases/pin_order_rows.tcl" "$FLOW_OUT/place.def" "no row for port vin_data\[7\]"
PIN_ROWS_CASE=unknown PIN_ROWS_OUT=$scratch/pins_unknown.pins \
    expect_fail pin_row_unknown "$cases/pin_order_rows.tcl" "$FLOW_OUT/place.def" "row names no port: vin_data\[30\]"
PIN_ROWS_CASE=unparsed PIN_ROWS_OUT=$scratch/pins_unparsed.pins \
    expect_fail pin_row_unparsed "$cases/pin_order_rows.tcl" "$FLOW_OUT/place.def" "is not a row of six fields"

# A spare kind missing from one quarter of the spine
MUTATE_DEF=$FLOW_OUT/place.def MUTATE_OUT=$scratch/spares_mutated.def \
    "$OPENROAD" -no_splash -exit "$cases/spare_mutations.tcl" >"$scratch/mutate_spares.log" 2>&1
expect_fail spare_kind_missing scripts/check_spares.tcl \
    "$scratch/spares_mutated.def" "FAIL  reach_sg13g2_nor4_1"

# A spare listed as used by a metal-only change that the layout leaves free
echo spare_00_nand2_1_0 >"$scratch/spares_used.txt"
CHECK_SPARES_USED=$scratch/spares_used.txt expect_fail spare_listed_free scripts/check_spares.tcl \
    "$FLOW_OUT/place.def" "FAIL  used"

MUTATE_DEF=$FLOW_OUT/place.def MUTATE_OUT=$scratch/scan_mutated.def \
    "$OPENROAD" -no_splash -exit "$cases/scan_chain_mutations.tcl" >"$scratch/mutate_scan.log" 2>&1
expect_fail scan_first_stage_last scripts/check_floorplan.tcl \
    "$scratch/scan_mutated.def" "ends on u_reg_reset.meta"

# Straight rail stacks: on a reserved track, or cut off from the grid once
# those are left out
for mode in straight legal; do
    MUTATE_DEF=$FLOW_OUT/pdn.def MUTATE_OUT=$scratch/pdn_$mode.def MUTATE_MODE=$mode \
        "$OPENROAD" -no_splash -exit "$cases/pdn_straight_stacks.tcl" >"$scratch/mutate_pdn_$mode.log" 2>&1
done
expect_fail pdn_straight scripts/check_reserved_tracks.tcl "$scratch/pdn_straight.def" "reserved: FAIL"
expect_fail pdn_legal_only "$cases/grid_connected.tcl" "$scratch/pdn_legal.def" "grid: FAIL"

exit $failures

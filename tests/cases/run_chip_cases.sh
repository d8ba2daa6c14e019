#!/usr/bin/env bash
# ==============================================================================
# run_chip_cases.sh
# The chip trial must fail without the instance-context files
# ==============================================================================

# Needs STA, KIT_LIB_DIR and VIEWS_OUT with the built views. In each mode
# and corner the trial runs without the instance-context file, and must then
# fail at the points that the file names and nowhere else: timing at the
# capture points of the crossings and the endpoints of the bounded resets,
# and the load limit at the output drivers. With the file, a chip that puts
# its two clocks in asynchronous groups must fail on the crossings left
# untimed.
set -u
scratch=$VIEWS_OUT/cases/chip
mkdir -p "$scratch"
failures=0

# session NAME MODE CORNER [INSTANCE_SDC [EXTRA_SDC]]: the chip trial, logged to NAME.log
session() {
    local name=$1 mode=$2 corner=$3
    local crossings=$VIEWS_OUT/crossings_$mode.tsv
    [[ $mode == shift ]] && crossings=$VIEWS_OUT/crossings_shift_hold.tsv
    CHIP_NETLIST=$VIEWS_OUT/mayapple_cac.v CHIP_SPEF=$VIEWS_OUT/mayapple_cac_$corner.spef \
        CHIP_LIBS="$KIT_LIB_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
                   $KIT_LIB_DIR/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner/m40C/m55C}.lib" \
        CHIP_BLOCK_SDC=$VIEWS_OUT/mayapple_cac_block_${mode}_$corner.sdc CHIP_CROSSINGS=$crossings \
        CHIP_MODE=$mode CHIP_CORNER=$corner CHIP_INSTANCE_SDC=${4:-} CHIP_EXTRA_SDC=${5:-} \
        CHIP_OUT=$scratch/$name "$STA" -no_splash -exit scripts/chip_trial.tcl >"$scratch/$name.log" 2>&1
    echo $? >"$scratch/$name.status"
}

# The listed points of a mode, one pin a line, as the chip names them
listed() {
    local crossings=$VIEWS_OUT/crossings_$1.tsv
    [[ $1 == shift ]] && crossings=$VIEWS_OUT/crossings_shift_hold.tsv
    awk -F'\t' '$1 ~ /^(capture|entry_capture|reset_end|output)$/ { print "u_cac/" $4 }' "$crossings" | sort -u
}

# ------------------------------------------------------------------------------
# Without the instance-context file
# ------------------------------------------------------------------------------

runs=()
for mode in func shift; do
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        runs+=("$mode:$corner")
    done
done
pids=()
for run in "${runs[@]}"; do
    IFS=: read -r mode corner <<<"$run"
    session "bare_${mode}_$corner" "$mode" "$corner" &
    pids+=($!)
    if [[ ${#pids[@]} -eq 4 ]]; then wait "${pids[@]}"; pids=(); fi
done
wait "${pids[@]}"

for run in "${runs[@]}"; do
    IFS=: read -r mode corner <<<"$run"
    name=bare_${mode}_$corner
    points=$scratch/$name/failures_${mode}_$corner.txt
    status=$(cat "$scratch/$name.status")
    if [[ ! -f $points ]]; then
        echo "case chip_$name: NOT caught, the trial listed no failures (exit $status), see $scratch/$name.log"
        failures=$((failures + 1))
        continue
    fi
    listed "$mode" >"$scratch/$name.listed"
    outside=$(cut -f2 "$points" | sort -u | grep -c -v -x -F -f "$scratch/$name.listed")
    timing=$(awk -F'\t' '$1 == "setup" || $1 == "hold"' "$points" | cut -f2 | sort -u | wc -l)
    setup=$(grep -c '^setup' "$points")
    hold=$(grep -c '^hold' "$points")
    load=$(grep -c '^load' "$points")
    if [[ $status -eq 1 && $outside -eq 0 && $timing -gt 0 && $load -gt 0 ]]; then
        echo "case chip_$name: failed as expected without the instance file: timing at $timing points" \
             "($setup setup, $hold hold), no load limit at $load outputs, at no other point"
    else
        echo "case chip_$name: NOT caught as expected (exit $status, $timing timing points, $load loads," \
             "$outside failures at no listed point), see $scratch/$name.log"
        failures=$((failures + 1))
    fi
done

# ------------------------------------------------------------------------------
# Clocks cut apart by the chip
# ------------------------------------------------------------------------------

name=groups_func_slow_1p08V_125C
session "$name" func slow_1p08V_125C "$VIEWS_OUT/mayapple_cac_instance_func.sdc" \
    "set_clock_groups -asynchronous -group rx_pclk -group apb_clk"
status=$(cat "$scratch/$name.status")
untimed=$(grep -c "FAIL  .* is not timed from the" "$scratch/$name.log")
others=$(grep "chip trial: FAIL  " "$scratch/$name.log" | grep -c -v " is not timed from the")
captures=$(awk -F'\t' '$1 == "capture"' "$VIEWS_OUT/crossings_func.tsv" | wc -l)
if [[ $status -eq 1 && $untimed -eq $captures && $others -eq 0 ]]; then
    echo "case chip_$name: failed as expected: $untimed of $captures capture points left untimed, no other failure"
else
    echo "case chip_$name: NOT caught as expected (exit $status, $untimed of $captures untimed," \
         "$others other failures), see $scratch/$name.log"
    failures=$((failures + 1))
fi

exit $failures

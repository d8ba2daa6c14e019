#!/usr/bin/env bash
# ==============================================================================
# run_crossing_cases.sh
# Shift netlist timing without the crossing exceptions must fail
# ==============================================================================

# Needs OPENROAD, KIT_LIB_DIR, the netlist trial's TRIAL_NETLIST and
# TRIAL_LEFS, and VIEWS_OUT with the built views. At each corner the shift
# constraints for the netlist lose their exceptions between registers, and
# the trial must then fail on hold alone, at capture pins that those
# exceptions name and at no other endpoint. A capture pin renamed to one
# that the netlist lacks must fail the trial too.
set -u
scratch=$VIEWS_OUT/cases/crossings
mkdir -p "$scratch"
crossings=$VIEWS_OUT/crossings_shift_hold.tsv
failures=0

if [[ ! -s $crossings ]]; then
    echo "case crossings: $crossings is missing or empty"
    exit 1
fi
awk -F'\t' '$1 == "capture" { print $4 }' "$crossings" | sort -u >"$scratch/listed.txt"
listed=$(wc -l <"$scratch/listed.txt")
if [[ $listed -eq 0 ]]; then
    echo "case crossings: $crossings names no capture pin"
    exit 1
fi

# trial CORNER SDC NAME: the shift netlist trial, logged to NAME.log
trial() {
    local corner=$1
    TRIAL_MODE=shift TRIAL_CORNER=$corner TRIAL_SDC=$2 TRIAL_SPEF=$VIEWS_OUT/mayapple_cac_$corner.spef \
        TRIAL_LIBS="$KIT_LIB_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
                    $KIT_LIB_DIR/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner/m40C/m55C}.lib" \
        TRIAL_OUT=$scratch/$3 "$OPENROAD" -no_splash -exit scripts/top_trial.tcl >"$scratch/$3.log" 2>&1
}

for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    name=crossings_$corner
    netlist_sdc=$VIEWS_OUT/mayapple_cac_block_shift_netlist_$corner.sdc
    sdc=$scratch/$name.sdc
    log=$scratch/$name.log
    misses=$scratch/$name/hold_failures_shift.txt

    # Each command that names registers of the netlist is dropped whole,
    # with its continued lines
    awk '{ command = command $0 "\n" }
         !/\\$/ { if (command !~ /get_cells|get_pins/) printf "%s", command; command = "" }' \
        "$netlist_sdc" >"$sdc"
    dropped=$(( $(grep -c '^set_' "$netlist_sdc") - $(grep -c '^set_' "$sdc") ))
    if [[ $dropped -eq 0 ]]; then
        echo "case $name: $netlist_sdc has no exception between registers to drop"
        failures=$((failures + 1))
        continue
    fi

    rm -f "$misses"
    trial "$corner" "$sdc" "$name"
    status=$?
    if [[ ! -f $misses ]]; then
        echo "case $name: NOT caught, the trial listed no hold failures (exit $status), see $log"
        failures=$((failures + 1))
        continue
    fi

    # Each missed pin must be a capture pin of the exceptions
    missed=$(wc -l <"$misses")
    outside=$(cut -f1 "$misses" | grep -c -v -x -F -f "$scratch/listed.txt")
    others=$(grep 'trial: FAIL  ' "$log" | grep -c -v "trial: FAIL  shift $corner: hold slack")
    worst=$(sort -t $'\t' -k2 -g "$misses" | head -n 1 | cut -f2)
    if [[ $status -eq 1 && $missed -gt 0 && $outside -eq 0 && $others -eq 0 ]]; then
        echo "case $name: failed as expected without $dropped exceptions: hold missed at $missed of $listed" \
             "capture points, worst $worst ns, at no other endpoint"
    else
        echo "case $name: NOT caught as expected (exit $status, $missed hold misses, $outside of them at no" \
             "listed capture point, $others other failures), see $log"
        failures=$((failures + 1))
    fi
done

# The request synchronizer's first stage under a name that the netlist
# lacks, so that its exceptions would match nothing
name=crossings_unknown_name
sdc=$scratch/$name.sdc
sed 's|u_regif\.u_request_sync\.meta\$_DFF_PN0_/D|u_regif.u_request_sync.missing/D|' \
    "$VIEWS_OUT/mayapple_cac_block_shift_netlist_slow_1p08V_125C.sdc" >"$sdc"
if ! grep -q 'u_request_sync\.missing/D' "$sdc"; then
    echo "case $name: the netlist constraints have no capture pin u_regif.u_request_sync.meta\$_DFF_PN0_/D to rename"
    exit 1
fi
trial slow_1p08V_125C "$sdc" "$name"
status=$?
log=$scratch/$name.log
if [[ $status -eq 1 ]] && grep -q "FAIL  shift constraints: .*u_request_sync.missing/D' not found" "$log"; then
    echo "case $name: failed as expected ($(grep -c "FAIL  shift constraints: .*not found" "$log") lines name the missing pin)"
else
    echo "case $name: NOT caught (exit $status), see $log"
    failures=$((failures + 1))
fi

exit $failures

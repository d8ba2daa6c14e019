#!/usr/bin/env bash
# ==============================================================================
# run_fourstate_faults.sh
# The four-state simulation must fail on each fault
# ==============================================================================

# Usage: tests/faults/run_fourstate_faults.sh PATCH...
# with FOURSTATE_RUN, FOURSTATE_FILES (the RTL as rtl/NAME.sv) and FAULTS_OUT
# set. Each patch is applied to its own copy of rtl/.
set -u
failures=0

if [[ $# -eq 0 ]]; then
    echo "fourstate faults: FAIL (no patches given)"
    exit 1
fi

for patch in "$@"; do
    name=$(basename "$patch" .patch)
    copy=$FAULTS_OUT/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"

    # Patch
    if ! head -n 1 "$patch" | grep -q 'deliberate test bug'; then
        echo "fault $name: NOT run, the patch does not start with 'deliberate test bug'"
        failures=$((failures + 1))
        continue
    fi
    if ! patch --quiet --forward -p1 -d "$copy" <"$patch" >"$copy/patch.log" 2>&1; then
        echo "fault $name: NOT run, the patch does not apply (see $copy/patch.log)"
        failures=$((failures + 1))
        continue
    fi

    # Simulation of the copy, which must fail on its output checks
    files=()
    for file in $FOURSTATE_FILES; do
        files+=("$copy/$file")
    done
    $FOURSTATE_RUN "$copy/sim" "${files[@]}" >"$copy/run.log" 2>&1
    status=$?
    log=$copy/sim/fourstate.log
    if [[ $status -ne 0 ]] && grep -q '^FOURSTATE FAIL: [0-9]* errors' "$log" 2>/dev/null; then
        echo "fault $name: failed as expected (exit $status)"
        grep -m 1 '^FOURSTATE ERROR' "$log" | sed 's/^/    /'
    else
        echo "fault $name: NOT caught (exit $status), see $copy/run.log"
        failures=$((failures + 1))
    fi
done

if [[ $failures -eq 0 ]]; then
    echo "fourstate faults: PASS ($# caught)"
else
    echo "fourstate faults: FAIL ($failures of $# not caught)"
fi
exit $((failures > 0))

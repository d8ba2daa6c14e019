#!/usr/bin/env bash
# ==============================================================================
# run_bench_faults.sh
# The bench in the four-state simulator must fail on each fault
# ==============================================================================

# Usage: tests/faults/run_bench_faults.sh PATCH...
# with BENCH_SIM_RUN, BENCH_FILES, DESIGN_FILES (the RTL as rtl/NAME.sv) and
# FAULTS_OUT set. Each patch is applied to its own copy of rtl/, and one run
# of the bench is simulated on it: the run that a line "bench run: NAME" in the
# patch's header names, or regmap where the header names none.
set -u
failures=0

if [[ $# -eq 0 ]]; then
    echo "bench faults: FAIL (no patches given)"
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

    # The run, from the header (the lines before the diff)
    named=$(sed -n '/^--- /q; s/^bench run: *//p' "$patch")
    if [[ -z $named ]]; then
        run=regmap
    elif [[ $named =~ ^[a-z_]+$ ]]; then
        run=$named
    else
        echo "fault $name: NOT run, the header's bench run '$named' is not one run name"
        failures=$((failures + 1))
        continue
    fi

    # Simulation of the copy, which must fail with that run's FAIL line
    files=()
    for file in $DESIGN_FILES; do
        files+=("$copy/$file")
    done
    $BENCH_SIM_RUN "$copy/sim" "$run" $BENCH_FILES "${files[@]}" >"$copy/run.log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] && grep -q "^run $run: FAIL" "$copy/run.log"; then
        echo "fault $name: run $run failed as expected (exit $status)"
        grep -m 1 "^run $run: FAIL" "$copy/run.log" | sed 's/^/    /'
    else
        echo "fault $name: NOT caught by run $run (exit $status), see $copy/run.log"
        failures=$((failures + 1))
    fi
done

if [[ $failures -eq 0 ]]; then
    echo "bench faults: PASS ($# caught)"
else
    echo "bench faults: FAIL ($failures of $# not caught)"
fi
exit $((failures > 0))

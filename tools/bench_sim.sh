#!/usr/bin/env bash
# ==============================================================================
# bench_sim.sh
# The testbench's runs in poppy, in four states
# ==============================================================================

# Usage: tools/bench_sim.sh OUT_DIR "RUN..." FILE...
# with the runs' names (the +test= values) in one argument, then the bench and
# design files in compile order. A run passes only when poppy exits 0, the log
# holds no error line, its last line is BENCH PASS and it prints both figures.
set -uo pipefail

out=$1
runs=$2
shift 2
mkdir -p "$out"
limit=${BENCH_SIM_TIMEOUT_S:-300}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Inputs
if [[ -z $runs || $# -eq 0 ]]; then
    echo "bench sim: FAIL (no runs or no files given)"
    exit 1
fi
for file in "$@" "${models[@]}"; do
    if [[ ! -f $file ]]; then
        echo "bench sim: FAIL (missing $file)"
        exit 1
    fi
done

failures=0
count=0
for run in $runs; do
    count=$((count + 1))
    log=$out/$run.log
    start=$SECONDS
    timeout "$limit" poppy sim --top mayapple_cac_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
        "$@" "${models[@]}" "+test=$run" >"$log" 2>&1
    status=$?
    took="$((SECONDS - start)) s"
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    errors=$(grep -c 'ERROR' "$log")
    figures=$(grep -cE '^FIGURE (pixel_rate_pct|latency_excess_cycles) ' "$log")
    if [[ $status -eq 124 ]]; then
        why="timed out after $limit s"
    elif [[ $status -ne 0 ]]; then
        why="exit $status, $errors error lines"
    elif [[ $errors -ne 0 ]]; then
        why="$errors error lines"
    elif [[ $last != "BENCH PASS" ]]; then
        why="last line '$last'"
    elif [[ $figures -ne 2 ]]; then
        why="$figures of 2 figures printed"
    else
        echo "run $run: PASS ($took)"
        continue
    fi
    echo "run $run: FAIL ($why, $took), log $log"
    grep -m 3 'ERROR' "$log" | sed 's/^/    /'
    failures=$((failures + 1))
done

if [[ $failures -eq 0 ]]; then
    echo "bench sim: PASS ($count runs)"
else
    echo "bench sim: FAIL ($failures of $count runs)"
fi
exit $((failures > 0))

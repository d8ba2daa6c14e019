#!/usr/bin/env bash
# ==============================================================================
# run_pairing_cases.sh
# Register names of one-bit arrays in the RTL and the netlist
# ==============================================================================

# Needs CASE_SYNTH_RUN. The RTL is read as the sign-off's RTL comparison
# reads it, with read_slang in Yosys, and each one-bit array register is held
# to the synthesized register of the same element.
set -u
case_dir=tests/cases/rtl_pairing
scratch=build/pairing_cases
failures=0

# variant NAME EXPECTED SED: the case with its declarations changed by SED, and
# the exit that register_names.py must give (0 numbered alike, 1 not)
variant() {
    local name=$1 expected=$2 edit=$3
    local out=$scratch/$name
    rm -rf "$out"
    mkdir -p "$out/rtl" "$out/synth"

    # Sources
    cp $case_dir/pair_sink.sv $case_dir/pair_top.sv "$out/rtl/"
    sed -e "$edit" $case_dir/pair_source.sv >"$out/rtl/pair_source.sv"
    if [[ -n $edit ]] && cmp -s $case_dir/pair_source.sv "$out/rtl/pair_source.sv"; then
        echo "case $name: the edit changes no declaration"
        failures=$((failures + 1))
        return
    fi
    local sources="$out/rtl/pair_source.sv $out/rtl/pair_sink.sv $out/rtl/pair_top.sv"

    # Synthesis
    if ! CASE_TOP=pair_top CASE_OUT=$out/synth CASE_SOURCES="$sources" CASE_SDC=$case_dir/pair.sdc \
        CASE_UNITS="pair_source pair_sink" $CASE_SYNTH_RUN >"$out/synth.log" 2>&1; then
        echo "case $name: synthesis failed, see $out/synth.log"
        failures=$((failures + 1))
        return
    fi
    # The names that the RTL reading gives
    yosys -q -l "$out/names.log" -p "read_slang --top pair_top --single-unit --keep-hierarchy $sources;
        hierarchy -top pair_top; proc; flatten; opt_clean; write_json $out/rtl.json" >/dev/null 2>&1

    python3 $case_dir/register_names.py "$out/rtl.json" pair_top "$out/synth/pair_top.v" \
        >"$out/names.txt" 2>&1
    local status=$?
    sed "s/^/  /" "$out/names.txt"
    if [[ $status -eq $expected ]]; then
        echo "case $name: as expected (exit $status)"
    else
        echo "case $name: NOT as expected (exit $status, wanted $expected), see $out"
        failures=$((failures + 1))
    fi
}

# One-bit unpacked arrays declared [2]
variant ascending 1 ""

# The same arrays declared [1:0]
variant descending 0 "s/^\(  logic  *[a-z_]*  *\)\[2\];/\1[1:0];/"

# The same arrays as packed vectors
variant packed 0 "s/^  logic        \([a-z_]*\)\( *\)\[2\];/  logic [1:0]  \1;\2/"

exit $failures

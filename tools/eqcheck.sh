#!/bin/sh
# ==============================================================================
# eqcheck.sh
# Equivalence of a mayapple_cac netlist with its RTL
# ==============================================================================
#
# usage: tools/eqcheck.sh NETLIST HINTS WORK
# Environment: EQUIV_SOURCES (RTL files), CORR_WIN, EQUIV_WALL_S (seconds),
# EQUIV_GOLDEN_X (free or dont_care)

set -eu

top=mayapple_cac
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
wall=${EQUIV_WALL_S:-3600}
root=$(pwd)

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the resolved work folder with every input one folder below it
netlist=$(realpath "$1")
hints=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/ref" "$work/net"
mkdir -p "$work/ref" "$work/net"

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides lose them
sources=$(for file in $EQUIV_SOURCES; do printf '%s ' "$(realpath "$root/$file")"; done)
gatesyn ref --top $top --lib "$stdcell" --lib "$sram" -G CORR_WIN="$CORR_WIN" \
    --remove-port scan_out --findings "$work/ref/findings.txt" \
    -o "$work/ref/reference.v" $sources

# ------------------------------------------------------------------------------
# Netlist without the scan outputs
# ------------------------------------------------------------------------------

awk -v top=$top '
    !done && $1 == "module" && ($2 == top || index($2, top "(") == 1) { header = 1 }
    header {
        text = text $0 "\n"
        if (!/\);/) { next }
        gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", text)
        gsub(/scan_out[ \t\n]*,[ \t\n]*/, "", text)
        printf "%s", text
        header = 0; done = 1; inside = 1
        next
    }
    inside && /^ *output .*scan_out *;/ { sub(/output/, "wire") }
    inside && /^endmodule/ { inside = 0 }
    { print }
' "$netlist" >"$work/net/netlist.v"

cp -r "$hints" "$work/net/hints"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# The netlist must agree whatever an x of the RTL holds. Where the findings
# name x, undriven nets or case pragmas and that fails, EQUIV_GOLDEN_X=dont_care
# lets an x take any value that serves.
golden_x=${EQUIV_GOLDEN_X:-free}
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
    echo "eqcheck.sh: the reference holds x values, see $work/ref/findings.txt"
fi

cat >"$work/job.yaml" <<EOF
input_paths:
  - ['ref/reference.v', 'ref/reference.v.boxes']
  - ['net/netlist.v', 'ref/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$stdcell', '$sram']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['pix_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['net/hints']
threads: 4
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent (see $work/eqcheck.log)" ;;
    2) echo "eqcheck: no answer, which fails (see $work/eqcheck.log)" ;;
    *) echo "eqcheck: could not run, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status

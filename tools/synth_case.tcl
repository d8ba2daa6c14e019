# ==============================================================================
# synth_case.tcl
# Synthesis of a small test case
# ==============================================================================

set top     $::env(CASE_TOP)
set out     $::env(CASE_OUT)
set sources $::env(CASE_SOURCES)
set sdc     $::env(CASE_SDC)
set units   $::env(CASE_UNITS)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count 2

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# The same rules as the synthesis of mayapple_cac
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy {*}$units

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# ==============================================================================
# synth.tcl
# Synthesis of mayapple_cac at the slow corner
# ==============================================================================

set top      mayapple_cac
set out      $::env(SYNTH_DIR)
set corr_win $::env(CORR_WIN)
set sources  $::env(SYNTH_SOURCES)
set sdc      $::env(SYNTH_SDC)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first, because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires come from the technology LEF, so the library's wire load model is unused
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

set_thread_count 4

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their source names and polarity, and constant or equal ones
# stay, so that the sign-off comparison with the RTL pairs them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart for the cell count of each
set units {cac_timing cac_linebuf cac_window cac_edge cac_corr cac_lsq cac_coord cac_resample cac_regs cac_regif}
set_keep_hierarchy {*}$units

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top $top -parameter CORR_WIN=$corr_win {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as instantiated, also one that a setting holds open. The
# kit cell sits in cac_clock_gate as u_cell.
set clock_gates [get_cells -hierarchical *.u_cell]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# The reset bypass multiplexers are kit cells too, kept so that the reset nets
# stay glitch-free
set_dont_touch [get_cells -hierarchical *.u_bypass]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# A kept module that is built in variants (cac_unit$1) counts under its unit,
# and the top's own cells hold the wrappers that sit outside the units
set channel [open $out/cell_usage.txt]
set module ""
while {[gets $channel line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set module [lindex [split $module \$] 0]
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+[\d.]+ cells$} $line -> count]} {
        dict incr cells $module $count
        set module ""
    }
}
close $channel

set channel [open $out/cells.txt w]
puts $channel [format "%-16s %8s" unit cells]
set total 0
foreach unit [list {*}$units $top] {
    set count [expr {[dict exists $cells $unit] ? [dict get $cells $unit] : 0}]
    set label [expr {$unit eq $top ? "top level" : $unit}]
    puts $channel [format "%-16s %8d" $label $count]
    incr total $count
}
puts $channel [format "%-16s %8d" total $total]
close $channel

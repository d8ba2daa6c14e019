# ==============================================================================
# final.tcl
# Mayapple-CAC final database, netlist and reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes density

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
flow_check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open_wires [flow_hook_wiring_faults]
if {$open_wires > 0} {
    error "final: $open_wires wiring faults"
}
set violations [flow_hook_route_violations $flow_out/final_drc.rpt]
puts "final: $violations router violations"
if {$violations > 0} {
    error "final: $violations router violations, see $flow_out/final_drc.rpt"
}
set antennas [check_antennas]
puts "final: $antennas antenna violations"

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

# Saved before extraction, which drops the router's patches
flow_save final
write_verilog $flow_out/final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

flow_hook_extract $flow_rcx
foreach mode [dict keys $flow_mode_sdcs] {
    set_mode $mode
    puts "final: mode $mode"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
set_mode func
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_clock_latency -scenes func_slow
report_design_area

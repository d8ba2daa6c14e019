# ==============================================================================
# pnr_hooks.tcl
# Router commands and options behind the flow's hooks
# ==============================================================================

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Estimates that foretell extraction from its rules
proc flow_hook_estimate_rules {rules} {
    set_extraction_rules_file $rules
}

# Extraction that timing reads at once, with no SPEF file between
proc flow_hook_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Layer range that the routers and repairs keep the named nets to
proc flow_hook_net_layers {names layers} {
    set_net_routing -reset [get_nets $names]
    set_net_routing -layers $layers [get_nets $names]
}

# detailed_route options that leave antenna repair to its own stage
set flow_hook_route_no_antennas {-skip_antennas}

# Router violations of the routes as they stand, written to the report
proc flow_hook_route_violations {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# Opens, dead ends and rings of the wiring, by metal alone
proc flow_hook_wiring_faults {} {
    return [check_wiring]
}

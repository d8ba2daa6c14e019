# ==============================================================================
# antenna.tcl
# Mayapple-CAC antenna check and repair on the routed design
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes route

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set found [check_antennas -report_file $flow_out/antenna_before.rpt]
puts "antenna: $found violations on the routed design"

# Diodes and bridges go in with some margin below the ratios, and the nets
# they touch are routed again
if {$found > 0} {
    global_route -start_incremental
    repair_antennas $route_diode -ratio_margin $route_antenna_margin
    flow_global_connect $pdn_supply_pins
    flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
    global_route -end_incremental
    detailed_route -output_drc $flow_out/antenna_drc.rpt \
        -bottom_routing_layer [lindex $flow_signal_layers 0] -top_routing_layer $route_top_layer -verbose 1
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set left [check_antennas -report_file $flow_out/antenna.rpt]
puts "antenna: $left violations left"
if {$left > 0} {
    error "antenna: $left violations left, see $flow_out/antenna.rpt"
}

set violations [flow_hook_route_violations $flow_out/antenna_drc.rpt]
puts "antenna: $violations router violations"
if {$violations > 0} {
    error "antenna: $violations router violations, see $flow_out/antenna_drc.rpt"
}

flow_save antenna

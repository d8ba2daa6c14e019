# ==============================================================================
# route.tcl
# Mayapple-CAC detailed route and leaf balance on extraction
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes groute

set trunk [flow_trunk_nets {pix_clk reg_clk}]
flow_hook_net_layers [lmap net $trunk {$net getName}] [join $rule_clock_trunk_layers -]

proc route_detail {} {
    detailed_route -output_drc $::flow_out/route_drc.rpt \
        -bottom_routing_layer [lindex $::flow_signal_layers 0] -top_routing_layer $::route_top_layer \
        {*}$::flow_hook_route_no_antennas -verbose 1
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Antennas are left to their own stage
route_detail

# ------------------------------------------------------------------------------
# Balance of the leaves
# ------------------------------------------------------------------------------

# The leaf groups are balanced on estimates in the clock stage, and again
# here as the clock check sees them: on extracted wires with the metal fill
# and with wire capacitance scaled as at the slow corner. Balanced on the
# plain extraction, the groups lay 0.14 ns further apart at the check. The
# fill is drawn for each view and taken out again, since the router must not
# meet it. The target stays the latest group of the first view, so that a
# pad that overshoots does not raise every other group.
if {$flow_c_scale eq ""} {
    error "route: FLOW_C_SCALE, the slow corner's capacitance scale, is not set"
}
proc route_view {} {
    flow_metal_fill $::flow_out/route_fill_rules.json
    flow_hook_extract $::flow_rcx
    flow_scale_parasitics $::flow_c_scale $::flow_out/route_view.spef
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
}

# The new buffers join the routes incrementally
proc route_pads {highs target step} {
    global_route -start_incremental
    lassign [flow_clock_pad_leaves $highs $target $step $::clock_leaf_round $::clock_leaf_limit \
        [[ord::get_db] findMaster $::clock_leaf_pad_buffer]] pads nets
    foreach name [lsort -unique $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    flow_global_connect $::pdn_supply_pins
    flow_legalize [flow_insts_under [flow_rtl_instances $::place_top_rtl $::place_sparse_modules]] $::place_sparse_sites
    global_route -end_incremental
    if {$pads > 0} {
        route_detail
    }
    return $pads
}

set leaf_groups [flow_clock_leaf_groups $clock_port]
route_view
set highs [flow_clock_group_highs $leaf_groups]
set target [tcl::mathfunc::max {*}[dict values $highs]]
puts [format "route: %d leaf groups from %.3f to %.3f ns at the check's view" [dict size $highs] \
    [tcl::mathfunc::min {*}[dict values $highs]] $target]

# One pad on the earliest group measures a pad's delay at this view, with
# the target one and a half steps above it as in the clock stage
set earliest [lindex [lsort -real -stride 2 -index 1 $highs] 0]
set before [dict get $highs $earliest]
route_pads [dict create $earliest $before] [expr {$before + 1.5}] 1.0
route_view
set highs [flow_clock_group_highs $leaf_groups]
set step [expr {[dict get $highs $earliest] - $before}]
puts [format "route: pad delay %.3f ns, measured on %s" $step $earliest]
if {$step <= 0.0} {
    error "route: a leaf pad on $earliest did not delay it"
}

for {set round 1} {$round <= $route_balance_rounds} {incr round} {
    set pads [route_pads $highs $target $step]
    puts "route: round $round, $pads leaf pads"
    if {$pads == 0} {
        break
    }
    route_view
    set highs [flow_clock_group_highs $leaf_groups]
    puts [format "route: round %d, groups from %.3f to %.3f ns, target %.3f ns" $round \
        [tcl::mathfunc::min {*}[dict values $highs]] [tcl::mathfunc::max {*}[dict values $highs]] $target]
}

# ------------------------------------------------------------------------------
# Repair on extraction
# ------------------------------------------------------------------------------

# Extraction differs from the estimates that the earlier stages repaired on,
# and about 90 endpoints missed the hold margin once routed. Hold and setup
# are therefore mended again on extracted wires, with the margins of the
# repair stage, and the changes routed.
flow_hook_extract $flow_rcx
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
global_route -end_incremental
route_detail

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set violations [flow_hook_route_violations $flow_out/route_drc.rpt]
puts "route: $violations router violations"
if {$violations > 0} {
    error "route: $violations router violations, see $flow_out/route_drc.rpt"
}

flow_hook_extract $flow_rcx
foreach mode [dict keys $flow_mode_sdcs] {
    set_mode $mode
    puts "route: mode $mode"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
set_mode func
report_clock_latency -scenes func_slow
report_design_area

flow_save route

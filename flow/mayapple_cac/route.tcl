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
# here on extracted wires, where the taps came out up to 0.1 ns apart. The
# target stays the latest group of the first round, so that a pad that
# overshoots does not raise every other group. The new buffers join the
# routes incrementally.
set leaf_pad_master [[ord::get_db] findMaster $clock_leaf_pad_buffer]
set leaf_groups [flow_clock_leaf_groups $clock_port]
for {set round 1} {$round <= $route_balance_rounds} {incr round} {
    flow_hook_extract $flow_rcx
    set highs [flow_clock_group_highs $leaf_groups]
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $highs]]
    }
    puts [format "route: round %d, %d leaf groups from %.3f to %.3f ns, target %.3f ns" $round [dict size $highs] \
        [tcl::mathfunc::min {*}[dict values $highs]] [tcl::mathfunc::max {*}[dict values $highs]] $target]

    global_route -start_incremental
    lassign [flow_clock_pad_leaves $highs $target $clock_leaf_step $clock_leaf_round $clock_leaf_limit $leaf_pad_master] \
        pads nets
    foreach name [lsort -unique $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: round $round, $pads leaf pads on [llength [lsort -unique $nets]] nets"
    flow_global_connect $pdn_supply_pins
    flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
    global_route -end_incremental
    if {$pads == 0} {
        break
    }
    route_detail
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

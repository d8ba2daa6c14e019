# ==============================================================================
# route.tcl
# Mayapple-CAC detailed route and tap balance on extraction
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
# Balance of the taps
# ------------------------------------------------------------------------------

# The taps are balanced on estimates in the clock stage, and again here on
# extracted wires, where they came out up to 0.1 ns apart. The target stays
# the latest tap of the first round, so that a pad that overshoots does not
# raise every other tap. The new buffers join the routes incrementally.
set pad_master [[ord::get_db] findMaster $clock_pad_buffer]
for {set round 1} {$round <= $route_balance_rounds} {incr round} {
    flow_hook_extract $flow_rcx
    set middles [dict create]
    foreach net [flow_trunk_taps] {
        lassign [flow_clock_arrivals [flow_clock_sinks $net]] middle low high
        dict set middles [$net getName] $middle
        puts [format "route: round %d, tap %-28s arrival %.3f middle, %.3f to %.3f ns" $round [$net getName] $middle $low $high]
    }
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $middles]]
    }
    set pads [dict create]
    dict for {name middle} $middles {
        set count [expr {int(floor(($target - $middle) / $route_pad_step + 1.0 - $route_pad_round))}]
        if {$count > 0} {
            dict set pads $name $count
        }
    }
    if {[dict size $pads] == 0} {
        break
    }

    global_route -start_incremental
    dict for {name count} $pads {
        set net [[ord::get_db_block] findNet $name]
        flow_clock_pad $net $count $pad_master
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "route: round $round, $count pads at the root of $name"
    }
    flow_global_connect $pdn_supply_pins
    flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
    global_route -end_incremental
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

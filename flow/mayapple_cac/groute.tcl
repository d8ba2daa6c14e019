# ==============================================================================
# groute.tcl
# Mayapple-CAC global route and repair on its estimate
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes repair

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Trunk nets keep to the trunk layers. Leaf nets, which reach register and
# macro clock pins, route with the signals.
set trunk [flow_trunk_nets {pix_clk reg_clk}]
flow_hook_net_layers [lmap net $trunk {$net getName}] [join $rule_clock_trunk_layers -]
puts "groute: [llength $trunk] trunk nets on [join $rule_clock_trunk_layers -]"

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The route must end without overflow. On overflow the stage stops, and the
# congestion report shows where.
file delete -force $flow_out/groute_congestion.rpt
global_route -congestion_report_file $flow_out/groute_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# scan_mode is held constant in both modes, so the timer gives its nets no
# slew and the repair leaves its buffers alone. Sign-off checks their slew all
# the same, and a sg13g2_buf_1 of the tree broke the limit at the scan-out
# gates (run F14), so every smaller buffer of the tree becomes a
# sg13g2_buf_4.
set scan_mode_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set scan_mode_nets [list [[[ord::get_db_block] findBTerm scan_mode] getNet]]
set scan_mode_sized 0
while {[llength $scan_mode_nets]} {
    set scan_mode_nets [lassign $scan_mode_nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
            continue
        }
        if {$drive < 4} {
            $inst swapMaster $scan_mode_buffer
            incr scan_mode_sized
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend scan_mode_nets [$output getNet]
            }
        }
    }
}
puts "groute: $scan_mode_sized buffers of scan_mode sized up to sg13g2_buf_4"

flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
flow_global_connect $pdn_supply_pins
global_route -end_incremental

estimate_parasitics -global_routing
foreach mode [dict keys $flow_mode_sdcs] {
    set_mode $mode
    puts "groute: mode $mode"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
set_mode func
report_clock_latency -scenes func_slow
report_design_area

flow_save groute

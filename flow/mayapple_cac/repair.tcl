# ==============================================================================
# repair.tcl
# Mayapple-CAC setup and hold repair behind the clock tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes clock
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every input and output meets a buffer of its own. The clock ports already
# have their entry buffers.
buffer_ports -inputs -outputs -buffer_cell $repair_port_buffer

# buffer_ports leaves out inputs that some mode holds constant, such as the
# resets in shift mode, so these get their buffer here
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {pix_clk reg_clk} || $net eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $repair_port_buffer \
            -location [list [flow_um $x] [flow_um $y]] -buffer_name port_$name -net_name port_$name
        puts "repair: buffer at input [$bterm getName]"
    }
}

# Repair may otherwise move a critical load onto a port's own net, ahead of
# its buffer, which leaves logic at the port with no buffer between. Each
# port net now reaches only its buffer, so it is held as it stands.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {pix_clk reg_clk} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    $net setDoNotTouch 1
}
flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites

# ------------------------------------------------------------------------------
# Electrical and setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold is mended in both modes at both corners at once. The SRAM inputs' own
# hold times, over 1 ns at the slow corner, are already part of each check,
# and the 0.1 ns margin comes on top of them for the wires still to be routed.
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
flow_global_connect $pdn_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach mode [dict keys $flow_mode_sdcs] {
    set_mode $mode
    puts "repair: mode $mode"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
set_mode func
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_clock_latency -scenes func_slow
report_design_area

flow_check_supplies
flow_save repair

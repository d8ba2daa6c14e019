# ==============================================================================
# pdn.tcl
# Mayapple-CAC power grid and reserved tracks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_restore floorplan

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

flow_global_connect $pdn_supply_pins

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rail width from the cells' own supply pins
set rail_width 0
set probe [[ord::get_db] findMaster sg13g2_inv_1]
foreach mpin [[$probe findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[$box getDX] == [$probe getWidth]} {
            set rail_width [expr {max($rail_width, [flow_um [$box getDY]])}]
        }
    }
}
set rail_layer [lindex $rule_signal_layers 0]
set top_layer  [lindex $rule_grid_layers 1]
set grid_layer [lindex $rule_grid_layers 0]

# TopMetal1 stripes run north to south over the whole block and are its
# supply pins. The straight rail vias that pdngen makes are replaced by
# jogged stacks below.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $pdn_top_width -pitch $pdn_top_pitch \
    -offset $pdn_top_offset -spacing [expr {$pdn_top_pitch / 2 - $pdn_top_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $top_layer]

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Metal5 stripes cross the macros' Metal4 straps. Each stripe is centred
# between two reserved tracks. pdngen counts a macro grid's offset from the
# macro's lower edge to the centre of its first stripe, so the offset runs
# from that edge to a midpoint. Macros in one row share the edge.
set stripe_pitch [expr {$pdn_macro_periods * $rule_reserved_pitch}]
set rows [dict create]
foreach inst [flow_insts_of $fp_macro_master] {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set index 0
dict for {edge insts} $rows {
    set bottom   [flow_um $edge]
    set midpoint [expr {$rule_reserved_midpoint + ceil(($bottom - $rule_reserved_midpoint) / $rule_reserved_pitch) * $rule_reserved_pitch}]
    set offset   [expr {$midpoint - $bottom + $rule_reserved_pitch}]
    set name     macro_row_$index
    set patterns [lmap inst $insts {regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&}}]
    define_pdn_grid -name $name -macro -grid_over_boundary \
        -instances [lmap pattern $patterns {string cat ^ $pattern $}]
    add_pdn_stripe -grid $name -layer $grid_layer -width $pdn_macro_width -pitch $stripe_pitch \
        -offset $offset -spacing [expr {$stripe_pitch / 2 - $pdn_macro_width}]
    add_pdn_connect -grid $name -layers [list Metal4 $grid_layer]
    add_pdn_connect -grid $name -layers [list $grid_layer $top_layer]
    incr index
}

pdngen

# ------------------------------------------------------------------------------
# Rail stacks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    flow_rail_stacks $net $rail_layer Metal4 $top_layer $pdn_stack_columns $pdn_stack_pitch
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

flow_block_reserved_tracks

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

flow_save pdn

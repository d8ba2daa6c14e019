# ==============================================================================
# fill.tcl
# Mayapple-CAC filler cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes antenna

filler_placement $fill_cells

# ------------------------------------------------------------------------------
# Decap cells
# ------------------------------------------------------------------------------

# Decap cells take the place of the larger fillers, and a single-site filler
# the rest of a wider one. Their diffusion brings the kit's Activ density to
# its minimum, which the plain fillers miss. The router's check below sees
# their Metal1 against the wiring, which is where rule M1.b can break.
set block [ord::get_db_block]
set swapped [dict create]
foreach inst [$block getInsts] {
    set filler [[$inst getMaster] getName]
    if {![dict exists $fill_decaps $filler]} {
        continue
    }
    lassign [dict get $fill_decaps $filler] decap rest
    set decap_master [[ord::get_db] findMaster $decap]
    lassign [$inst getLocation] x y
    $inst swapMaster $decap_master
    if {$rest ne ""} {
        set extra [odb::dbInst_create $block [[ord::get_db] findMaster $rest] [$inst getName]_rest]
        $extra setOrient [$inst getOrient]
        $extra setLocation [expr {$x + [$decap_master getWidth]}] $y
        $extra setPlacementStatus [$inst getPlacementStatus]
    }
    dict incr swapped $decap
}
dict for {decap count} $swapped {
    puts "fill: $count $decap placed"
}

flow_global_connect $pdn_supply_pins
check_placement -verbose
flow_check_supplies

set violations [flow_hook_route_violations $flow_out/fill_drc.rpt]
puts "fill: $violations router violations"
if {$violations > 0} {
    error "fill: $violations router violations, see $flow_out/fill_drc.rpt"
}

flow_save fill

# ==============================================================================
# density.tcl
# Mayapple-CAC metal fill for the kit's density rules
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes fill

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply strips
# ------------------------------------------------------------------------------

flow_supply_strips $strip_nets $strip_space $strip_inset $strip_clock_layer $strip_clock_space \
    $flow_out/fill.def

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set removed [flow_metal_fill $flow_out/fill_rules.json]
puts "density: $removed fill shapes over the memories removed"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy]}]
set counts [dict create]
set areas  [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    if {![dict exists $counts $layer]} {
        dict set counts $layer 0
        dict set areas $layer 0.0
    }
    dict incr counts $layer
    dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy]}]
}
foreach {layer shapes fill_space other_space rules} $fill_metal {
    if {![dict exists $counts $layer]} {
        error "density: no fill on $layer"
    }
    puts [format "density: %-10s %8d shapes, %5.1f%% of the die" $layer [dict get $counts $layer] \
        [expr {100.0 * [dict get $areas $layer] / $area}]]
}
foreach layer [dict keys $counts] {
    if {[lsearch -exact $fill_metal $layer] < 0} {
        error "density: fill on $layer, which has no fill rules"
    }
}

flow_save density

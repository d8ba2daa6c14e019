# ==============================================================================
# density.tcl
# Mayapple-CAC metal fill for the kit's density rules
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes fill

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Supply strips
# ------------------------------------------------------------------------------

flow_supply_strips $strip_nets $strip_space $strip_inset $strip_clock_layer $strip_clock_space \
    $flow_out/fill.def

# ------------------------------------------------------------------------------
# Rules file
# ------------------------------------------------------------------------------

# The fill command reads its rules as JSON, written here from the settings
set entries {}
foreach {layer shapes fill_space other_space rules} $fill_metal {
    if {[$tech findLayer $layer] eq "NULL"} {
        error "density: no layer $layer in the technology"
    }
    set widths  [join [lmap shape $shapes {lindex $shape 0}] ", "]
    set heights [join [lmap shape $shapes {lindex $shape 1}] ", "]
    lappend entries [format {    "%s": {
      "name": "%s",
      "rules": "%s",
      "space_to_outline": 0,
      "non-opc": {"datatype": [22], "width": [%s], "height": [%s],
                  "space_to_fill": %s, "space_to_non_fill": %s}
    }} $layer $layer $rules $widths $heights $fill_space $other_space]
}
set rules_file $flow_out/fill_rules.json
set handle [open $rules_file w]
puts $handle "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
close $handle

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

density_fill -rules $rules_file

# Fill over a memory and its halo is taken out again
set halo   [flow_dbu $fill_macro_halo]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set removed 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    foreach macro $macros {
        lassign $macro x1 y1 x2 y2
        if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "density: $removed fill shapes over [llength $macros] memories removed"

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

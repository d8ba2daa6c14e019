# ==============================================================================
# fill.tcl
# Metal fill from the flow's fill settings
# ==============================================================================

# The fill command reads its rules as JSON, written to rules_file from the
# fill settings of every layer, or of the layers given. Fill over a memory
# and its halo is taken out again, and the number of shapes taken out is
# returned.
proc flow_metal_fill {rules_file {layers ""}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set entries {}
    foreach {layer shapes fill_space other_space rules} $::fill_metal {
        if {$layers ne "" && $layer ni $layers} {
            continue
        }
        if {[$tech findLayer $layer] eq "NULL"} {
            error "fill: no layer $layer in the technology"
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
    set handle [open $rules_file w]
    puts $handle "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
    close $handle

    density_fill -rules $rules_file

    set halo   [flow_dbu $::fill_macro_halo]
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
    return $removed
}

# ==============================================================================
# place.tcl
# Padding, placement regions and legalization
# ==============================================================================

# Rule padding on every listed master, and extra padding on the instances of
# sparse regions. Padding is not kept in the database, so this runs before
# every placement and legalization.
proc flow_apply_padding {sparse_insts sparse_sites} {
    set masters {}
    foreach name $::rule_padded_masters {
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend masters $name
        }
    }
    set_placement_padding -masters $masters -left $::rule_pad_sites -right $::rule_pad_sites
    if {[llength $sparse_insts] > 0} {
        set padded {}
        set plain {}
        foreach inst $sparse_insts {
            if {[[$inst getMaster] getName] in $masters} {
                lappend padded [$inst getName]
            } else {
                lappend plain [$inst getName]
            }
        }
        set both [expr {$::rule_pad_sites + $sparse_sites}]
        if {[llength $padded]} {
            set_placement_padding -instances [get_cells $padded] -left $both -right $both
        }
        if {[llength $plain]} {
            set_placement_padding -instances [get_cells $plain] -left $sparse_sites -right $sparse_sites
        }
    }
}

# Inclusive region: the instances must stay inside, others may enter
proc flow_region {name box insts} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [flow_dbu $x1] [flow_dbu $y1] [flow_dbu $x2] [flow_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return [llength $insts]
}

proc flow_legalize {sparse_insts sparse_sites} {
    flow_apply_padding $sparse_insts $sparse_sites
    detailed_placement
    check_placement -verbose
}

# Cells behind the given output pins: the flops whose data input is reached
# through at most depth cells of logic, and the logic on the way
proc flow_cone_behind {iterms depth} {
    set flops [dict create]
    set logic [dict create]
    set front $iterms
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set inst [$sink getInst]
                set master [$inst getMaster]
                if {[$master getType] ne "CORE"} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[[$sink getMTerm] getName] eq "D"} {
                        dict set flops [$inst getName] $inst
                    }
                } elseif {$level < $depth} {
                    dict set logic [$inst getName] $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next $output
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [list [dict values $flops] [dict values $logic]]
}

# Instance names of the given modules in the top RTL, so that the flat
# netlist's cells can be found under them
proc flow_rtl_instances {top_file modules} {
    set handle [open $top_file r]
    set text [read $handle]
    close $handle
    set names {}
    foreach module $modules {
        if {![regexp "\\m$module\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*)?(\\w+)\\s*\\(" $text -> name]} {
            error "place: no instance of $module in $top_file"
        }
        lappend names $name
    }
    return $names
}

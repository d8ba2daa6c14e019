# ==============================================================================
# pdn.tcl
# Rail via stacks with a Metal4 jog
# ==============================================================================

# Ties every supply pin, those of cells added since the last call included,
# to its net. Each entry is {net pin_pattern power|ground|""}.
proc flow_global_connect {connections} {
    foreach connection $connections {
        lassign $connection net pattern kind
        if {$kind eq ""} {
            add_global_connection -net $net -pin_pattern $pattern
        } else {
            add_global_connection -net $net -pin_pattern $pattern -$kind
        }
    }
    global_connect
}

# The tech via for one cut layer whose upper metal runs along that layer's
# direction and meets its minimum area, so that no separate pad is needed
proc flow_stack_via {cut_name} {
    set tech [ord::get_db_tech]
    set best ""
    set best_score -1
    foreach via [$tech getVias] {
        set cut ""
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                set cut [[$box getTechLayer] getName]
            }
        }
        if {$cut ne $cut_name} {
            continue
        }
        set score 0
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDX] >= [$box getDY] : [$box getDY] >= [$box getDX]}]
            set area [expr {[$box getDX] * [$box getDY]}]
            if {$layer eq [$via getTopLayer]} {
                incr score [expr {$along * 2}]
                if {![$layer hasArea] || $area >= [$layer getArea]} {
                    incr score 4
                }
            } else {
                incr score $along
            }
        }
        if {$score > $best_score} {
            set best $via
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "pdn: no via on $cut_name"
    }
    return $best
}

# Joins every rail of a net to each top stripe of that net that crosses it.
# A stack rises straight from the rail to the jog layer, steps there by the
# rule's jog towards the midpoint between two reserved tracks and lands its
# top via there. Stacks stand in columns on the vertical track grid.
proc flow_rail_stacks {net_name rail_layer jog_layer top_layer columns column_pitch} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set net   [$block findNet $net_name]
    set rails {}
    set stripes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq $rail_layer} {
                lappend rails $box
            } elseif {$layer eq $top_layer} {
                lappend stripes $box
            }
        }
    }

    # pdngen keeps only the top stripes that something joins, so it builds
    # straight stacks from the rails. Those are removed here and replaced.
    set on_rail [dict create]
    foreach rail $rails {
        dict lappend on_rail [expr {([$rail yMin] + [$rail yMax]) / 2}] [list [$rail xMin] [$rail xMax]]
    }
    set straight {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            if {![dict exists $on_rail $y]} {
                continue
            }
            foreach span [dict get $on_rail $y] {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    lappend straight $box
                    break
                }
            }
        }
    }
    foreach box $straight {
        odb::dbSBox_destroy $box
    }

    # Vias bottom to top, in layer order
    set cuts {}
    set layers [$tech getLayers]
    set inside 0
    foreach layer $layers {
        set name [$layer getName]
        if {$name eq $rail_layer} {
            set inside 1
        } elseif {$name eq $top_layer} {
            break
        } elseif {$inside && [$layer getType] eq "CUT"} {
            lappend cuts $name [flow_stack_via $name]
        }
    }
    set jog_index [lsearch [lmap layer $layers {$layer getName}] $jog_layer]
    set jog_layer_object [$tech findLayer $jog_layer]

    set period   [flow_dbu $::rule_reserved_pitch]
    set midpoint [flow_dbu $::rule_reserved_midpoint]
    set jog      [flow_dbu $::rule_stack_jog]
    set window   [flow_dbu $::rule_landing_window]
    set pitch    [flow_dbu $column_pitch]
    set track    [$jog_layer_object getPitch]

    # Jog metal as wide and as far past each via as the vias' own jog metal;
    # top vias keep their whole top metal inside the stripe
    set jog_width 0
    set jog_reach 0
    set edge 0
    foreach {cut via} $cuts {
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq $jog_layer_object} {
                set jog_width [expr {max($jog_width, [$box getDX])}]
                set jog_reach [expr {max($jog_reach, [$box getDY] / 2)}]
            }
            if {[$layer getName] eq $top_layer} {
                set edge [expr {max($edge, [$box getDX] / 2)}]
            }
        }
    }
    set area_length [expr {[$jog_layer_object getArea] / double($jog_width)}]
    set jog_length [expr {10 * int(ceil(max($jog + 2 * $jog_reach, $area_length) / 10.0))}]

    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach rail $rails {
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        set offset [expr {$y - $midpoint - $period * round(double($y - $midpoint) / $period)}]
        set landing [expr {$offset > 0 ? $y - $jog : $y + $jog}]
        set landing_offset [expr {$offset > 0 ? $offset - $jog : $offset + $jog}]
        if {abs($landing_offset) > $window} {
            error "pdn: rail at [flow_um $y] lands [flow_um $landing_offset] um from a midpoint"
        }
        foreach stripe $stripes {
            set low  [expr {max([$rail xMin], [$stripe xMin] + $edge)}]
            set high [expr {min([$rail xMax], [$stripe xMax] - $edge)}]
            if {$high - $low < 0} {
                continue
            }
            set centre [expr {($low + $high) / 2}]
            set span   [expr {($columns - 1) * $pitch}]
            set start  [expr {$track * round(double($centre - $span / 2) / $track)}]
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$start + $column * $pitch}]
                if {$x < $low || $x > $high} {
                    continue
                }
                foreach {cut via} $cuts {
                    set cut_index [lsearch [lmap layer $layers {$layer getName}] $cut]
                    set at [expr {$cut_index < $jog_index ? $y : $landing}]
                    odb::dbSBox_create $swire $via $x $at STRIPE
                }
                set middle [expr {($y + $landing) / 2}]
                odb::dbSBox_create $swire $jog_layer_object \
                    [expr {$x - $jog_width / 2}] [expr {$middle - $jog_length / 2}] \
                    [expr {$x + $jog_width / 2}] [expr {$middle + $jog_length / 2}] STRIPE
                incr count
            }
        }
    }
    puts "pdn: [llength $straight] straight via shapes removed, $count stacks on $net_name"
    return $count
}

# Every supply pin of every instance is on a supply net of its own kind
proc flow_check_supplies {} {
    set loose {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "pdn: [llength $loose] of $count supply pins on no supply net of their kind, such as [lindex $loose 0]"
    }
    puts "pdn: $count supply pins on their supply nets"
}

# ==============================================================================
# strips.tcl
# Supply strips between reserved Metal5 tracks
# ==============================================================================

# Intervals {x1 x2} of a span less the blocked ones
proc flow_strip_free {low high blocked} {
    set free {}
    set start $low
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span x1 x2
        if {$x1 > $start} {
            lappend free [list $start [expr {min($x1, $high)}]]
        }
        set start [expr {max($start, $x2)}]
        if {$start >= $high} {
            break
        }
    }
    if {$start < $high} {
        lappend free [list $start $high]
    }
    return [lsearch -all -inline -not -exact [lmap span $free {
        expr {[lindex $span 1] > [lindex $span 0] ? $span : ""}
    }] ""]
}

# Shapes of a routed net's wire as {layer x1 y1 x2 y2}. Segments take the
# layer's own width and reach half of it past each end.
proc flow_strip_wire_shapes {route} {
    set shapes {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $route
    set layer ""
    set previous ""
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set previous ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous ne "" && $layer ne "" && $layer ne "NULL"} {
                    set half [expr {[$layer getWidth] / 2}]
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    lappend shapes [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                }
                set previous $point
            }
            6 - 7 {
                set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign $previous x y
                foreach box [$via getBoxes] {
                    lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            12 {
                break
            }
        }
    }
    return $shapes
}

# Files a shape under each band that it comes near, as a span that blocks
# the band or as a shape of a supply net in it. The caller's arrays and
# geometry are used.
proc flow_strip_add {owner space x1 y1 x2 y2} {
    upvar 1 blocked blocked supply supply first first period period centre centre half half \
        nets nets shapes shapes
    incr shapes
    set low  [expr {int(floor(double($y1 - $space - $first - $centre - $half) / $period))}]
    set high [expr {int(ceil(double($y2 + $space - $first - $centre + $half) / $period))}]
    for {set k $low} {$k <= $high} {incr k} {
        set band_low  [expr {$first + $k * $period + $centre - $half}]
        set band_high [expr {$band_low + 2 * $half}]
        if {$y2 + $space <= $band_low || $y1 - $space >= $band_high} {
            continue
        }
        if {$owner in $nets && $y1 < $band_high && $y2 > $band_low} {
            lappend supply($k,$owner) [list $x1 $x2]
        } else {
            lappend blocked($k) [list [expr {$x1 - $space}] [expr {$x2 + $space}]]
        }
    }
}

# Fills the band between each pair of reserved tracks with strips of a
# supply net wherever no other metal comes within the given space. Each band
# takes the net that gives it the longer strips. A strip is kept only when it
# joins its net's grid, through a landing of that net's rail stacks or
# through a via to a top stripe of that net. Strips also keep a space of
# their own from the clock wires on the layer below, which would otherwise
# run under them. The router's patches are read from the DEF of the
# database, because the wire decoder does not give them.
proc flow_supply_strips {nets space inset clock_layer clock_space def_file} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set layer  [$tech findLayer $::rule_reserved_layer]
    set top    [$tech findLayer [lindex $::rule_grid_layers 1]]
    set die    [$block getDieArea]
    set period [flow_dbu $::rule_reserved_pitch]
    set first  [flow_dbu $::rule_reserved_first]
    set centre [flow_dbu $::rule_reserved_midpoint]
    set half   [expr {[flow_dbu $::rule_grid_stripe_max_width] / 2}]
    set space  [flow_dbu $space]
    set clock_layer [$tech findLayer $clock_layer]
    set clock_space [flow_dbu $clock_space]
    set x_low  [expr {[$die xMin] + [flow_dbu $inset]}]
    set x_high [expr {[$die xMax] - [flow_dbu $inset]}]
    set bands  [expr {int(([$die yMax] - $first) / $period)}]

    # Via to the top stripes, as the macro grids have it
    set via ""
    foreach candidate [$block getVias] {
        if {[$candidate getBottomLayer] ne $layer || [$candidate getTopLayer] ne $top} {
            continue
        }
        foreach box [$candidate getBoxes] {
            if {[$box getTechLayer] eq $layer && [$box getDY] == 2 * $half} {
                set via $candidate
                set via_half [expr {[$box getDX] / 2}]
            }
        }
    }
    if {$via eq ""} {
        error "strips: no via from $::rule_reserved_layer to [$top getName] as wide as a band"
    }

    # Every shape on the layer, by the bands that it comes near
    array set blocked {}
    array set supply {}
    set shapes 0
    foreach net [$block getNets] {
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set shape_via [$box getTechVia]
                    if {$shape_via eq "NULL"} {
                        set shape_via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach part [$shape_via getBoxes] {
                        if {[$part getTechLayer] eq $layer} {
                            flow_strip_add $name $space [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
                        }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    flow_strip_add $name $space [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        set route [$net getWire]
        if {$route ne "NULL"} {
            set clock [expr {[$net getSigType] eq "CLOCK"}]
            foreach shape [flow_strip_wire_shapes $route] {
                set shape_layer [lindex $shape 0]
                if {$shape_layer eq $layer} {
                    flow_strip_add - $space {*}[lrange $shape 1 end]
                } elseif {$clock && $shape_layer eq $clock_layer} {
                    flow_strip_add - $clock_space {*}[lrange $shape 1 end]
                }
            }
        }
    }

    set handle [open $def_file]
    set in_nets 0
    set patches 0
    set pattern "\\m$::rule_reserved_layer \\( (-?\\d+) (-?\\d+) \\) RECT \\( (-?\\d+) (-?\\d+) (-?\\d+) (-?\\d+) \\)"
    while {[gets $handle line] >= 0} {
        if {[regexp {^(SPECIAL)?NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END (SPECIAL)?NETS} $line]} {
            set in_nets 0
        }
        if {!$in_nets} {
            continue
        }
        foreach {match x y dx1 dy1 dx2 dy2} [regexp -all -inline $pattern $line] {
            flow_strip_add - $space [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
            incr patches
        }
    }
    close $handle

    # Cells and pins with shapes on the layer are not expected, so any stops
    # the stage rather than being passed over
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                error "strips: [$master getName] has an obstruction on [$layer getName]"
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} {
                        error "strips: [$master getName] has a pin on [$layer getName]"
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    flow_strip_add - $space [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach fill [$block getFills] {
        if {[$fill getTechLayer] eq $layer} {
            set rect [$fill getRect]
            flow_strip_add - $space [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }

    # Top stripes by net, as x spans
    set stripes [dict create]
    foreach name $nets {
        dict set stripes $name {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $top} {
                    dict lappend stripes $name [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    # Strips of each band
    set swires [dict create]
    foreach name $nets {
        dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
    }
    set strip_count 0
    set via_count   0
    set strip_area  0.0
    for {set k 0} {$k < $bands} {incr k} {
        set band_low [expr {$first + $k * $period + $centre - $half}]
        set base [expr {[info exists blocked($k)] ? $blocked($k) : {}}]
        set best_name ""
        set best_length -1
        foreach name $nets {
            set own   [expr {[info exists supply($k,$name)] ? $supply($k,$name) : {}}]
            set other {}
            foreach other_name $nets {
                if {$other_name ne $name && [info exists supply($k,$other_name)]} {
                    foreach span $supply($k,$other_name) {
                        lappend other [list [expr {[lindex $span 0] - $space}] [expr {[lindex $span 1] + $space}]]
                    }
                }
            }

            # A shape of the strip's own net that a strip does not cover
            # whole keeps the space too
            set pieces [flow_strip_free $x_low $x_high [concat $base $other]]
            set settled 0
            while {!$settled} {
                set settled 1
                set extra {}
                foreach span $own {
                    lassign $span x1 x2
                    set inside 0
                    foreach piece $pieces {
                        if {$x1 >= [lindex $piece 0] && $x2 <= [lindex $piece 1]} {
                            set inside 1
                            break
                        }
                    }
                    if {!$inside} {
                        lappend extra [list [expr {$x1 - $space}] [expr {$x2 + $space}]]
                    }
                }
                if {[llength $extra]} {
                    set before [llength $pieces]
                    set narrowed {}
                    foreach piece $pieces {
                        lappend narrowed {*}[flow_strip_free {*}$piece $extra]
                    }
                    if {$narrowed ne $pieces} {
                        set settled 0
                    }
                    set pieces $narrowed
                }
            }

            # Joined pieces and their vias
            set kept {}
            set length 0
            foreach piece $pieces {
                lassign $piece x1 x2
                set landed 0
                foreach span $own {
                    if {[lindex $span 0] >= $x1 && [lindex $span 1] <= $x2} {
                        set landed 1
                        break
                    }
                }
                set vias {}
                foreach stripe [dict get $stripes $name] {
                    set middle [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2}]
                    if {$middle - $via_half < $x1 || $middle + $via_half > $x2} {
                        continue
                    }
                    set clear 1
                    foreach span $own {
                        if {[lindex $span 1] > [lindex $stripe 0] - $space && [lindex $span 0] < [lindex $stripe 1] + $space} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        lappend vias $middle
                    }
                }
                if {$landed || [llength $vias]} {
                    lappend kept [list $x1 $x2 $vias]
                    incr length [expr {$x2 - $x1}]
                }
            }
            if {$length > $best_length} {
                set best_name $name
                set best_length $length
                set best_kept $kept
            }
        }

        set swire [dict get $swires $best_name]
        foreach piece $best_kept {
            lassign $piece x1 x2 vias
            odb::dbSBox_create $swire $layer $x1 $band_low $x2 [expr {$band_low + 2 * $half}] STRIPE
            incr strip_count
            set strip_area [expr {$strip_area + double($x2 - $x1) * 2 * $half}]
            foreach x $vias {
                odb::dbSBox_create $swire $via $x [expr {$band_low + $half}] STRIPE
                incr via_count
            }
        }
    }
    set die_area [expr {double([$die dx]) * [$die dy]}]
    puts [format "strips: %d shapes and %d patches read, %d strips with %d vias in %d bands, %.1f%% of the die" \
        $shapes $patches $strip_count $via_count $bands [expr {100.0 * $strip_area / $die_area}]]
    return $strip_count
}

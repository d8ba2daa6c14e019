# ==============================================================================
# check_reserved_tracks.tcl
# No block shape on a reserved Metal5 track
# ==============================================================================

# Usage: openroad -exit scripts/check_reserved_tracks.tcl
# with CHECK_DEF, CHECK_LEFS and CHECK_RULES set. Exits 1 on a violation.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_RULES)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set layer  [$tech findLayer $rule_reserved_layer]
set units  [$block getDbUnitsPerMicron]
set first  [expr {round($rule_reserved_first * $units)}]
set period [expr {round($rule_reserved_pitch * $units)}]
set wire   [expr {round($rule_reserved_wire_width * $units)}]
set die    [$block getDieArea]

set violations 0
set checked    0
set reported   0

proc report_violation {kind owner x1 y1 x2 y2 track} {
    global violations reported units
    incr violations
    if {[incr reported] <= 20} {
        puts [format "reserved: %-8s %-28s (%.3f %.3f) (%.3f %.3f) on track y = %.3f" $kind $owner \
            [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] \
            [expr {$x2 / double($units)}] [expr {$y2 / double($units)}] [expr {$track / double($units)}]]
    }
}

# A shape violates when it comes nearer to a chip wire on a reserved track
# than the layer's spacing for the pair allows
proc check_shape {kind owner x1 y1 x2 y2} {
    global layer first period wire checked
    incr checked
    set height [expr {$y2 - $y1}]
    set length [expr {$x2 - $x1}]
    set spacing [$layer getSpacing [expr {max($height, $wire)}] $length]
    set reach [expr {$wire / 2 + $spacing}]
    set low  [expr {int(floor(double($y1 - $reach - $first) / $period))}]
    set high [expr {int(ceil(double($y2 + $reach - $first) / $period))}]
    for {set k $low} {$k <= $high} {incr k} {
        set track [expr {$first + $k * $period}]
        if {$y1 < $track + $reach && $y2 > $track - $reach} {
            report_violation $kind $owner $x1 $y1 $x2 $y2 $track
            return
        }
    }
}

# Boxes of a via on the reserved layer, placed at its centre
proc via_boxes {via x y} {
    global layer
    set found {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $found
}

proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return $via
}

# ------------------------------------------------------------------------------
# Supply wires
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach rect [via_boxes [via_of $box] {*}[$box getViaXY]] {
                    check_shape grid [$net getName] {*}$rect
                }
            } elseif {[$box getTechLayer] eq $layer} {
                check_shape grid [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Signal and clock wires
# ------------------------------------------------------------------------------

# Shapes of a routed wire as {layer x1 y1 x2 y2}, decoded path by path.
# Segments take the layer's own width and extend by half of it at each end.
proc wire_shapes {route} {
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

foreach net [$block getNets] {
    set route [$net getWire]
    if {$route eq "NULL"} {
        continue
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    foreach shape [wire_shapes $route] {
        if {[lindex $shape 0] eq $layer} {
            check_shape $kind [$net getName] {*}[lrange $shape 1 end]
        }
    }
}

# The router's patches (RECT in a routed DEF) are read from the DEF text,
# because the decoder's getRect takes no Tcl arguments
set def [open $::env(CHECK_DEF)]
set in_nets 0
set owner ""
set pattern "\\m$rule_reserved_layer \\( (-?\\d+) (-?\\d+) \\) RECT \\( (-?\\d+) (-?\\d+) (-?\\d+) (-?\\d+) \\)"
while {[gets $def line] >= 0} {
    if {[regexp {^(SPECIAL)?NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END (SPECIAL)?NETS} $line]} {
        set in_nets 0
    }
    if {!$in_nets} {
        continue
    }
    regexp {^\s*- (\S+)} $line -> owner
    foreach {match x y dx1 dy1 dx2 dy2} [regexp -all -inline $pattern $line] {
        check_shape patch $owner [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
    }
}
close $def

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set fills     [$block getFills]
set on_layer  0
foreach fill $fills {
    if {[$fill getTechLayer] eq $layer} {
        incr on_layer
        set rect [$fill getRect]
        check_shape fill - [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
puts "reserved: [llength $fills] fill shapes read, $on_layer on $rule_reserved_layer"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                check_shape pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Cell and macro geometry
# ------------------------------------------------------------------------------

# The masters of this kit draw nothing on the reserved layer. One that does
# is reported, because this check does not transform master geometry.
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters $name]} {
        set drawn 0
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} { set drawn 1 }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} { set drawn 1 }
        }
        dict set masters $name $drawn
        if {$drawn} {
            report_violation master $name 0 0 0 0 0
        }
    }
}

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

set grid [$block findTrackGrid $layer]
if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
        if {($y - $first) % $period == 0} {
            report_violation track $rule_reserved_layer [$die xMin] $y [$die xMax] $y $y
        }
    }
}

puts "reserved: $checked shapes on $rule_reserved_layer checked, $violations violations"
if {$violations > 0} {
    puts "reserved: FAIL"
    exit 1
}
puts "reserved: PASS"

# ==============================================================================
# clock.tcl
# Own clock trunk of placed buffers and taps
# ==============================================================================

# Buffers spread evenly along a straight run from one point to another, the
# last one on the end point; returns their locations
proc flow_trunk_points {from to count} {
    lassign $from x1 y1
    lassign $to x2 y2
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend points [list [expr {$x1 + ($x2 - $x1) * $i / double($count)}] \
            [expr {$y1 + ($y2 - $y1) * $i / double($count)}]]
    }
    return $points
}

# A chain of trunk buffers driven by the given net; returns the net that the
# last buffer drives. Every buffer is checked against the macro keep-outs.
proc flow_trunk_chain {name input points master keepouts} {
    set block [ord::get_db_block]
    set net $input
    set index 0
    foreach point $points {
        lassign $point x y
        foreach keepout $keepouts {
            lassign $keepout x1 y1 x2 y2 macro
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                error "clock: trunk buffer $name $index would stand over $macro"
            }
        }
        set buffer [odb::dbInst_create $block $master "clock_trunk_${name}_$index"]
        $buffer setLocation [flow_dbu $x] [flow_dbu $y]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clock_trunk_${name}_$index"]
        $output setSigType CLOCK
        lassign [flow_pin_of $master INPUT] pin_in
        [$buffer findITerm $pin_in] connect $net
        [$buffer findITerm [flow_pin_of $master OUTPUT]] connect $output
        set net $output
        incr index
    }
    return $net
}

# Moves clock pins from one net to another
proc flow_move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

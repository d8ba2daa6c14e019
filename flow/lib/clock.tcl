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
        set buffer [odb::dbInst_create $block $master "clock_trunk_buffer_${name}_$index"]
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

# Columns and spine of the trunk, in um, from the macros: the west and east
# columns, the middle gap, the spine between the bands, the logic band's
# edges, and every column that the trunk runs along, the spine's branch
# points included
proc flow_trunk_geometry {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set halo  [flow_dbu $::fp_macro_halo]
    set banks [dict create]
    foreach inst [flow_insts_of $::fp_macro_master] {
        lassign [flow_macro_slot $inst] buffer bank
        dict set banks $buffer $bank [$inst getBBox]
    }
    lassign $::fp_south_buffers south_west south_east
    lassign $::fp_north_buffers north_west north_east
    set x1 {}
    set x2 {}
    foreach buffer $::fp_south_buffers {
        lappend x1 [[dict get $banks $buffer b] xMin]
        lappend x2 [[dict get $banks $buffer a] xMax]
    }
    set band_x1 [tcl::mathfunc::min {*}$x1]
    set band_x2 [tcl::mathfunc::max {*}$x2]
    set geometry [dict create \
        x_west    [flow_um [expr {([$core xMin] + $band_x1 - $halo) / 2}]] \
        x_east    [flow_um [expr {($band_x2 + $halo + [$core xMax]) / 2}]] \
        x_middle  [flow_um [expr {([[dict get $banks $south_west a] xMax] + [[dict get $banks $south_east a] xMin]) / 2}]] \
        y_spine   [flow_um [expr {([[dict get $banks $south_west a] yMax] + [[dict get $banks $north_west b] yMin]) / 2}]] \
        band_low  [flow_um [expr {[[dict get $banks $south_west a] yMax] + $halo}]] \
        band_high [flow_um [expr {[[dict get $banks $north_west b] yMin] - $halo}]]]
    set columns [list [dict get $geometry x_west]]
    foreach {from to} [list [dict get $geometry x_west] [dict get $geometry x_middle] \
        [dict get $geometry x_middle] [dict get $geometry x_east]] {
        set count [expr {max(1, int(ceil(($to - $from) / $::clock_trunk_spacing)))}]
        foreach point [flow_trunk_points [list $from 0] [list $to 0] $count] {
            lappend columns [lindex $point 0]
        }
    }
    dict set geometry columns $columns
    return $geometry
}

# Moves clock pins from one net to another
proc flow_move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ------------------------------------------------------------------------------
# Tree balance
# ------------------------------------------------------------------------------

# Clock pins of registers and macros below a net, through the buffers and
# clock gates of the tree
proc flow_clock_sinks {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] && [$master getName] ne $::clock_gate_master} {
                    lappend sinks $iterm
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $sinks
}

# Middle, earliest and latest of the late arrivals at the given clock pins,
# in ns. Taps are aligned on the middle of their range, which leaves the
# least skew between the earliest and the latest sink of the clock.
proc flow_clock_arrivals {iterms} {
    set low ""
    set high ""
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    return [list [expr {($low + $high) / 2.0}] $low $high]
}

# Buffers put in at the root of a tree, right after the driver of its net.
# Each pad drives the whole tree, which keeps its shape.
proc flow_clock_pad {net count master} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [[$driver getInst] getLocation] x y
    set name [$net getName]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -net [get_nets [[$driver getNet] getName]] -buffer_cell $master \
            -location [list [flow_um $x] [flow_um $y]] -buffer_name ${name}_pad -net_name ${name}_pad_net
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pad [$iterm getInst]
                [[$pad findITerm [flow_pin_of [$pad getMaster] OUTPUT]] getNet] setSigType CLOCK
            }
        }
    }
}

# The last net of each trunk chain, which feeds the tree of its tap
proc flow_trunk_taps {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clock_trunk_[a-z_]+_\d+$} [$net getName]]} {
            continue
        }
        set last 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^clock_trunk_[a-z_]+_\d+$} [[$iterm getInst] getName]]} {
                set last 0
            }
        }
        if {$last} {
            lappend taps $net
        }
    }
    return $taps
}

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------

# Nets of the clock network from the given ports down to the register and
# macro clock pins, through buffers, inverters and the clock input of gates
proc flow_clock_nets {ports} {
    set block [ord::get_db_block]
    set nets {}
    set front {}
    foreach port $ports {
        lappend front [[$block findBTerm $port] getNet]
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {$name eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK" ||
                        [regexp {_(buf|inv)_\d+$} $name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $nets
}

# Trunk nets: clock nets that drive only clock buffers and clock gates
proc flow_trunk_nets {ports} {
    set trunk {}
    foreach net [flow_clock_nets $ports] {
        set loads 0
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set name [[[$iterm getInst] getMaster] getName]
            if {$name ne $::clock_gate_master && ![regexp {_(buf|inv)_\d+$} $name]} {
                incr other
            }
        }
        if {$loads > 0 && $other == 0} {
            lappend trunk $net
        }
    }
    return $trunk
}

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# A clock net with more loads than the limit gets buffers ahead of groups of
# its loads, taken west to east, each buffer at the centre of its group
proc flow_clock_fanout {nets limit master} {
    set block [ord::get_db_block]
    foreach net $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set name [$net getName]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set x [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]) / double([llength $group])}]
            set y [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / double([llength $group])}]
            set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
                -location [list [flow_um $x] [flow_um $y]] -buffer_name ${name}_split -net_name ${name}_split_net]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                [[$inst findITerm [flow_pin_of [$inst getMaster] OUTPUT]] getNet] setSigType CLOCK
            }
        }
        puts "clock: [$net getName] split into $groups groups of at most $size loads"
    }
}

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

# The sinks of the tree below a clock port, grouped by the point where a pad
# delays them alone: the input of the buffer or clock gate that drives them,
# where it drives sinks only, or else each sink's own clock pin. Returns a
# dict from that pin's name to the group's sink iterms.
proc flow_clock_leaf_groups {port} {
    set groups [dict create]
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set sinks {}
            set other 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    continue
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] && [$master getName] ne $::clock_gate_master} {
                    lappend sinks $iterm
                    continue
                }
                incr other
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {![llength $sinks]} {
                continue
            }
            set leaf_driver 0
            if {$other == 0 && $driver ne ""} {
                set inst [$driver getInst]
                set name [[$inst getMaster] getName]
                set leaf_driver [expr {![string match clock_trunk_buffer_* [$inst getName]] &&
                    ([regexp {_(buf|inv)_\d+$} $name] || $name eq $::clock_gate_master)}]
            }
            if {$leaf_driver} {
                set pin [expr {[[$inst getMaster] getName] eq $::clock_gate_master ? "CLK" : [flow_pin_of [$inst getMaster] INPUT]}]
                dict set groups "[$inst getName]/$pin" $sinks
            } else {
                foreach iterm $sinks {
                    dict set groups "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $iterm]
                }
            }
        }
        set front $next
    }
    return $groups
}

# Latest late arrival of each group, in ns
proc flow_clock_group_highs {groups} {
    set highs [dict create]
    dict for {pin sinks} $groups {
        lassign [flow_clock_arrivals $sinks] middle low high
        dict set highs $pin $high
    }
    return $highs
}

# Pads ahead of each group that ends more than the given share of a pad's
# delay before the target, as many as the gap holds, at most the limit.
# Returns the number of pads put in and the names of the nets that the pads
# were put on, whose routes no longer fit them.
proc flow_clock_pad_leaves {highs target step round limit master} {
    set total 0
    set nets {}
    dict for {pin high} $highs {
        set count [expr {min($limit, int(floor(($target - $high) / $step + 1.0 - $round)))}]
        if {$count <= 0} {
            continue
        }
        # At the load pin, which on an SRAM lies about 386 um from the origin
        set inst [[ord::get_db_block] findInst [get_full_name [[get_pins $pin] instance]]]
        set box [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
        for {set i 0} {$i < $count} {incr i} {
            set pad [insert_buffer -load_pins [get_pins $pin] -buffer_cell $master \
                -location [list [flow_um $x] [flow_um $y]] -buffer_name clock_leaf_pad -net_name clock_leaf_pad_net]
            set pad [[ord::get_db_block] findInst [get_full_name $pad]]
            [[$pad findITerm [flow_pin_of [$pad getMaster] OUTPUT]] getNet] setSigType CLOCK
        }
        incr total $count
    }
    return [list $total $nets]
}

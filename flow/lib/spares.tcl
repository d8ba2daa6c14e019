# ==============================================================================
# spares.tcl
# Spare cell groups on a register-weighted grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

proc flow_spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Group centres, in um. The core is cut into cells of pitch_x by pitch_y with
# rows aligned to the logic band. Every cell that holds a register gets one
# group for each per_group registers or part of it, counted with the weight
# of the instance prefix that the register lies under. Groups of a cell stand
# side by side across it on its middle row. A centre in a keep-out takes the
# place of the cell's register nearest to it, and a centre within clearance
# of a trunk column or of the spine moves off it. Centres keep inset from the
# core's edges.
proc flow_spare_points {registers pitch_x pitch_y band_low weights per_group keepouts trunk_xs trunk_ys clearance inset separation} {
    set core [[ord::get_db_block] getCoreArea]
    set core_x1 [flow_um [$core xMin]]
    set core_x2 [flow_um [$core xMax]]
    set core_y1 [flow_um [$core yMin]]
    set core_y2 [flow_um [$core yMax]]
    set cells [dict create]
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set x [flow_um $x]
        set y [flow_um $y]
        set key [list [expr {int(floor(($x - $core_x1) / $pitch_x))}] [expr {int(floor(($y - $band_low) / $pitch_y))}]]
        set weight 1
        set name [string map {\\ {}} [$inst getName]]
        dict for {prefix value} $weights {
            if {[string match "$prefix.*" $name]} {
                set weight $value
            }
        }
        dict lappend cells $key [list $x $y $weight]
    }

    set points {}
    foreach key [lsort -dictionary [dict keys $cells]] {
        lassign $key i j
        set members [dict get $cells $key]
        set total 0
        foreach member $members {
            incr total [lindex $member 2]
        }
        set count [expr {max(1, int(ceil($total / double($per_group))))}]
        for {set k 0} {$k < $count} {incr k} {
            set x [expr {$core_x1 + ($i + ($k + 0.5) / $count) * $pitch_x}]
            set y [expr {$band_low + ($j + 0.5) * $pitch_y}]
            foreach line $trunk_xs {
                if {abs($x - $line) < $clearance} {
                    set x [expr {$x < $line ? $line - $clearance : $line + $clearance}]
                }
            }
            foreach line $trunk_ys {
                if {abs($y - $line) < $clearance} {
                    set y [expr {$y < $line ? $line - $clearance : $line + $clearance}]
                }
            }
            set x [expr {min(max($x, $core_x1 + $inset), $core_x2 - $inset)}]
            set y [expr {min(max($y, $core_y1 + $inset), $core_y2 - $inset)}]
            if {[flow_spare_inside $x $y $keepouts]} {
                set best ""
                foreach member $members {
                    lassign $member member_x member_y
                    set distance [expr {hypot($member_x - $x, $member_y - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set nearest [list $member_x $member_y]
                    }
                }
                lassign $nearest x y
            }
            # Two centres that fell back on nearby registers would put their
            # groups on one another, so a later one steps north or south
            # until it stands clear of the others and of the keep-outs
            set step 0
            while {[flow_spare_crowded $x $y $points $separation] || [flow_spare_inside $x $y $keepouts]} {
                incr step
                if {$step > 20} {
                    error "spares: no free place near ($x, $y)"
                }
                set y [expr {$y + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * [lindex $separation 1]}]
            }
            lappend points [list $x $y [llength $members] $total]
        }
    }
    return $points
}

# Whether a centre lies within the separation (x and y, in um) of another
proc flow_spare_crowded {x y points separation} {
    lassign $separation dx dy
    foreach point $points {
        lassign $point px py
        if {abs($px - $x) < $dx && abs($py - $y) < $dy} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# One group laid out in rows of at most row_width um from the row under
# (x, y) upward, on the site grid, fixed in place. Listed masters keep their
# padding inside the group. Gate inputs and the flop's data go to tie-low
# cells of at most fanout loads each, the flop's reset to a tie-high cell,
# and its scan input and output are left to the chain stitching. Returns the
# instances created.
proc flow_spare_group {name x y masters flop tie_low tie_high fanout row_width clock_net enable_net} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set pad   $::rule_pad_sites

    # Gates, the flop and their ties
    set gates {}
    set low_inputs 0
    foreach {master count} $masters {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[regsub {^sg13g2_} $master {}]_$k]
            lappend gates $inst
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    incr low_inputs
                }
            }
        }
    }
    set spare_flop [odb::dbInst_create $block [$db findMaster $flop] ${name}_flop]
    incr low_inputs
    set lows {}
    for {set k 0} {$k < int(ceil($low_inputs / double($fanout)))} {incr k} {
        lappend lows [odb::dbInst_create $block [$db findMaster $tie_low] ${name}_tie_low_$k]
    }
    set high [odb::dbInst_create $block [$db findMaster $tie_high] ${name}_tie_high]

    # Tie nets
    set low_nets {}
    foreach tie $lows {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm [flow_pin_of [$tie getMaster] OUTPUT]] connect $net
        lappend low_nets $net
    }
    set high_net [odb::dbNet_create $block [$high getName]_net]
    [$high findITerm [flow_pin_of [$high getMaster] OUTPUT]] connect $high_net
    set used 0
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect [lindex $low_nets [expr {$used / $fanout}]]
                incr used
            }
        }
    }
    [$spare_flop findITerm D] connect [lindex $low_nets [expr {$used / $fanout}]]
    [$spare_flop findITerm RESET_B] connect $high_net
    [$spare_flop findITerm CLK] connect $clock_net
    [$spare_flop findITerm $::scan_enable] connect $enable_net

    # Rows of the group, each begun and ended by a plain cell, so that no
    # padded master of the group abuts a cell placed later
    set order [concat [lrange $lows 0 0] $gates [lrange $lows 1 end] [list $spare_flop $high]]
    set rows [$block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set limit [flow_dbu $row_width]
    set start [flow_dbu [expr {$x - $row_width / 2.0}]]
    set target_y [flow_dbu $y]
    set placed {}
    set line {}
    set width 0
    set plain 0
    foreach inst $order {
        set listed [expr {[[$inst getMaster] getName] in $::rule_padded_masters}]
        if {$width + [[$inst getMaster] getWidth] > $limit && $plain >= 2} {
            lappend placed $line
            set line {}
            set width 0
            set plain 0
        }
        lappend line $inst
        incr width [[$inst getMaster] getWidth]
        incr plain [expr {!$listed}]
    }
    if {$plain < 2 && [llength $placed]} {
        set line [concat [lindex $placed end] $line]
        set placed [lrange $placed 0 end-1]
    }
    lappend placed $line
    set plain_ends {}
    foreach line $placed {
        set listed [lmap inst $line {expr {[[$inst getMaster] getName] in $::rule_padded_masters}}]
        set plain [lsearch -all $listed 0]
        if {[llength $plain] < 2} {
            error "spares: a row of $name has fewer than two plain cells"
        }
        set first [lindex $plain 0]
        set last  [lindex $plain end]
        set middle {}
        for {set k 0} {$k < [llength $line]} {incr k} {
            if {$k != $first && $k != $last} {
                lappend middle [lindex $line $k]
            }
        }
        lappend plain_ends [concat [list [lindex $line $first]] $middle [list [lindex $line $last]]]
    }
    set placed $plain_ends
    foreach line $placed {
        set width 0
        set previous 0
        foreach inst $line {
            set listed [expr {[[$inst getMaster] getName] in $::rule_padded_masters}]
            incr width [expr {$pad * ($previous + $listed) * $site_width + [[$inst getMaster] getWidth]}]
            set previous $listed
        }
        set row ""
        foreach candidate $rows {
            set box [$candidate getBBox]
            if {$target_y >= [$box yMin] && $target_y < [$box yMax] && $start < [$box xMax] && $start + $width > [$box xMin]} {
                set row $candidate
            }
        }
        if {$row eq "" || [[$row getBBox] dx] < $width} {
            error "spares: no row for $name at ([flow_um $start], [flow_um $target_y])"
        }
        set line_start [expr {min(max($start, [[$row getBBox] xMin]), [[$row getBBox] xMax] - $width)}]
        lassign [$row getOrigin] row_x row_y
        set cursor [expr {$row_x + (($line_start - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set previous 0
        foreach inst $line {
            set listed [expr {[[$inst getMaster] getName] in $::rule_padded_masters}]
            incr cursor [expr {$pad * ($previous + $listed) * $site_width}]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus LOCKED
            incr cursor [[$inst getMaster] getWidth]
            set previous $listed
        }
        set target_y [expr {$row_y + $height}]
    }

    foreach inst [concat $gates $lows [list $high]] {
        $inst setDoNotTouch 1
    }
    foreach net [concat $low_nets [list $high_net]] {
        $net setDoNotTouch 1
    }
    return [concat $gates [list $spare_flop] $lows [list $high]]
}

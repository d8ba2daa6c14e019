# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan twin of a flop is the master of the same name with an s before the
# function (sg13g2_dfrbp_1 to sg13g2_sdfrbp_1) that has every pin of the flop
# and the scan pins besides.
proc flow_scan_twin {master scan_data scan_enable} {
    set name [$master getName]
    if {![regsub {^([a-z0-9]+_)(d)} $name {\1s\2} twin_name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            return ""
        }
    }
    if {[$twin findMTerm $scan_data] eq "NULL" || [$twin findMTerm $scan_enable] eq "NULL"} {
        return ""
    }
    return $twin
}

# odb refuses swapMaster between masters with different pin counts, so each
# flop is rebuilt under its own name with the same connections.
proc flow_scan_swap {scan_data scan_enable enable_port} {
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set twins  [dict create]
    set count  0
    set left   0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        if {[$master findMTerm $scan_enable] ne "NULL"} {
            continue
        }
        set key [$master getName]
        if {![dict exists $twins $key]} {
            dict set twins $key [flow_scan_twin $master $scan_data $scan_enable]
        }
        set twin [dict get $twins $key]
        if {$twin eq ""} {
            incr left
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm $scan_enable] connect $enable
        incr count
    }
    puts "scan: $count flops swapped, $left sequential cells without a scan twin"
    return $count
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that drives it.
proc flow_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set next [$inst findITerm $pin]
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL" || $next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Orders flops along a serpentine over square bins, so that consecutive flops
# are neighbours and a cut of the order into chains gives compact chains.
proc flow_scan_order {insts bin} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $bin)}]
        set row    [expr {int($y / $bin)}]
        set along  [expr {$row % 2 ? -$column : $column}]
        set within [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $row $along $within $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

proc flow_pin_of {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# Removes a cell that drives nothing any more, and then the cells that only
# fed it, such as the buffer and tie cell that held a scan output low
proc flow_remove_unloaded {inst} {
    if {[[$inst getMaster] isSequential]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set feeders {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend feeders [$other getInst]
                }
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach feeder [lsort -unique $feeders] {
        flow_remove_unloaded $feeder
    }
}

# Connects one chain: the scan_in port, the flops in order, and the scan_out
# port behind an AND with the test-mode port, so that the output stays low in
# functional mode. The tie cell that held the port low is removed.
proc flow_scan_chain {flops in_port out_port mode_port and_master scan_data index} {
    set block   [ord::get_db_block]
    set in_net  [[$block findBTerm $in_port] getNet]
    set out_term [$block findBTerm $out_port]
    set out_net [$out_term getNet]
    set mode    [[$block findBTerm $mode_port] getNet]

    # Scan outputs tied low together share one net, so each gets its own
    if {[llength [$out_net getBTerms]] > 1 || [$out_net getSigType] in {POWER GROUND}} {
        $out_term disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$index"]
        $out_term connect $out_net
    }

    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            flow_remove_unloaded $driver
        }
    }

    set previous $in_net
    foreach flop $flops {
        set data [$flop findITerm $scan_data]
        $data disconnect
        $data connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_[$flop getName]"]
            $q connect $previous
        }
    }

    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    lassign [[lindex $flops end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lassign [flow_pin_of $and_master INPUT] first second
    [$gate findITerm $first] connect $previous
    [$gate findITerm $second] connect $mode
    [$gate findITerm [flow_pin_of $and_master OUTPUT]] connect $out_net
    return [llength $flops]
}

# The flop whose data pin a first stage's output drives, looking through
# buffers
proc flow_scan_second_stage {first} {
    set net [[$first findITerm Q] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set through "NULL"
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set inst [$sink getInst]
            if {[[$inst getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[string match *_buf_* [[$inst getMaster] getName]]} {
                set through [[$inst findITerm [flow_pin_of [$inst getMaster] OUTPUT]] getNet]
            }
        }
        set net $through
    }
    return ""
}

# Groups the scan flops by the clock port that reaches them, and cuts each
# domain's serpentine order into its share of the chains. Each synchronizer
# first stage is stitched right ahead of its own second stage, so that its
# output reaches no other flop and never a scan output. Every pattern of
# first stages must match exactly one flop.
proc flow_scan_stitch {chains scan_data scan_enable bin first_stages} {
    set block [ord::get_db_block]
    set domains [dict create]
    set firsts [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm $scan_enable] eq "NULL" || [$inst findITerm $scan_data] eq "NULL"} {
            continue
        }
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set port [flow_clock_port [$inst findITerm CLK]]
        dict lappend domains $port $inst
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $first_stages {
            if {[string match $pattern $name]} {
                dict lappend firsts $pattern $inst
            }
        }
    }
    dict for {port insts} $domains {
        puts "scan: [llength $insts] flops on clock port '$port'"
    }

    # Each first stage with the second stage that it feeds
    set pair_of [dict create]
    set second_of [dict create]
    foreach pattern $first_stages {
        set found [expr {[dict exists $firsts $pattern] ? [dict get $firsts $pattern] : {}}]
        if {[llength $found] != 1} {
            error "scan: first-stage pattern $pattern matches [llength $found] flops, not one"
        }
        set first [lindex $found 0]
        set second [flow_scan_second_stage $first]
        if {$second eq ""} {
            error "scan: no second stage behind [$first getName]"
        }
        dict set pair_of $second $first
        dict set second_of $first $second
        puts "scan: [$first getName] stitched ahead of [$second getName]"
    }

    set report {}
    dict for {clock spec} $chains {
        lassign $spec indices in_format out_format mode_port and_name
        if {![dict exists $domains $clock]} {
            error "scan: no scan flops on clock $clock"
        }

        # Units of the serpentine order: single flops, and first stages
        # together with their second stages
        set units {}
        foreach inst [flow_scan_order [dict get $domains $clock] $bin] {
            if {[dict exists $second_of $inst]} {
                continue
            }
            if {[dict exists $pair_of $inst]} {
                set first [dict get $pair_of $inst]
                if {[flow_clock_port [$first findITerm CLK]] ne $clock} {
                    error "scan: [$first getName] and [$inst getName] are on different clocks"
                }
                lappend units [list $first $inst]
            } else {
                lappend units [list $inst]
            }
        }

        # A pair that would straddle two chains waits for the next one, so
        # every chain keeps its share
        set count [llength $indices]
        set total [llength [dict get $domains $clock]]
        set and_master [[ord::get_db] findMaster $and_name]
        set next 0
        set held {}
        for {set part 0} {$part < $count} {incr part} {
            set length [expr {($part + 1) * $total / $count - $part * $total / $count}]
            set flops {}
            foreach unit $held {
                lappend flops {*}$unit
            }
            set held {}
            while {[llength $flops] < $length && $next < [llength $units]} {
                set unit [lindex $units $next]
                incr next
                if {[llength $flops] + [llength $unit] > $length} {
                    lappend held $unit
                } else {
                    lappend flops {*}$unit
                }
            }
            set index [lindex $indices $part]
            flow_scan_chain $flops [format $in_format $index] [format $out_format $index] \
                $mode_port $and_master $scan_data $index
            lappend report [list $index $clock [llength $flops]]
        }
        if {[llength $held] || $next < [llength $units]} {
            error "scan: flops of $clock left over after the last chain"
        }
    }
    foreach entry $report {
        puts [format "scan: chain %d  %-8s %5d flops" {*}$entry]
    }
    dict for {port insts} $domains {
        if {![dict exists $chains $port]} {
            error "scan: [llength $insts] flops on '$port' belong to no chain"
        }
    }
    return $report
}

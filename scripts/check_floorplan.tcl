# ==============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ==============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl
# with CHECK_DEF and CHECK_LEFS set, and the flow's settings found through
# FLOW_RULES as for a flow stage. Exits 1 on a violation.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. flow mayapple_cac setup.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
set passes   0

proc um {value} {
    return [expr {$value / double($::units)}]
}

proc verdict {item ok message} {
    if {$ok} {
        incr ::passes
        puts [format "floorplan check: pass  %-18s %s" $item $message]
    } else {
        incr ::failures
        puts [format "floorplan check: FAIL  %-18s %s" $item $message]
    }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $fp_aspect) <= 0.01 * $fp_aspect}] \
    [format "core %.2f x %.2f um, width/height %.3f (plan %.2f)" $core_width $core_height $aspect $fp_aspect]

if {[llength $fp_core_size] == 2} {
    lassign $fp_core_size frozen_width frozen_height
    verdict outline [expr {abs($core_width - $frozen_width) < 1.0 && abs($core_height - $frozen_height) < 4.0}] \
        [format "frozen core %.2f x %.2f um" $frozen_width $frozen_height]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Placement repair adds cells to the netlist that sized the outline; more
# than six points would mean that the outline no longer follows the netlist
verdict utilization [expr {$utilization >= $fp_utilization - 0.005 && $utilization <= $fp_utilization + 0.06}] \
    [format "%.3f of the core (plan %.2f at the floorplan), cells %.0f um2, macros %.0f um2" \
        $utilization $fp_utilization $cell_area $macro_area]

set residue [expr {fmod([um [$core yMin]] - $rule_reserved_first, $rule_reserved_pitch)}]
verdict core_origin [expr {abs($residue - $rule_core_y_residue) < 0.001}] \
    [format "core y %.3f um, %.3f modulo %.3f (rule %.3f)" [um [$core yMin]] $residue \
        $rule_reserved_pitch $rule_core_y_residue]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set slots [dict create]
set macro_faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fp_macro_master} {
        continue
    }
    lassign [flow_macro_slot $inst] buffer bank
    dict set slots $buffer $bank $inst
    set want [expr {$bank eq "a" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
        lappend macro_faults "[$inst getName] is [$inst getOrient], not $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
}
verdict macro_count [expr {[dict size $slots] == $fp_buffers}] "[dict size $slots] line buffers of $fp_macro_master"

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach {band buffers} [list south $fp_south_buffers north $fp_north_buffers] {
    set previous ""
    foreach buffer $buffers {
        if {![dict exists $slots $buffer a] || ![dict exists $slots $buffer b]} {
            lappend macro_faults "line buffer $buffer lacks a bank"
            continue
        }
        set a [[dict get $slots $buffer a] getBBox]
        set b [[dict get $slots $buffer b] getBBox]
        set channel [um [expr {[$a yMin] - [$b yMax]}]]
        if {[$a xMin] != [$b xMin]} {
            lappend macro_faults "banks of line buffer $buffer are not aligned"
        }
        if {abs($channel - $fp_channel) > $row_height} {
            lappend macro_faults [format "channel of line buffer %d is %.2f um" $buffer $channel]
        }
        if {$band eq "south" && [$b yMin] != [$core yMin]} {
            lappend macro_faults "line buffer $buffer does not stand on the south core edge"
        }
        if {$band eq "north" && [um [expr {[$core yMax] - [$a yMax]}]] >= $row_height} {
            lappend macro_faults "line buffer $buffer does not reach the north core edge"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$a xMin] - [$previous xMax]}]]
            if {abs($gap - $fp_pair_gap) > $site_width} {
                lappend macro_faults [format "%s gap before line buffer %d is %.2f um" $band $buffer $gap]
            }
        } else {
            set west [um [expr {[$a xMin] - [$core xMin]}]]
        }
        set previous $a
    }
    if {$previous ne ""} {
        set east [um [expr {[$core xMax] - [$previous xMax]}]]
        if {abs($east - $west) > $site_width} {
            lappend macro_faults [format "%s end columns differ: %.2f and %.2f um" $band $west $east]
        }
    }
}
verdict macros [expr {[llength $macro_faults] == 0}] \
    [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "orientation, bands, channels and gaps as planned"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo [expr {round($fp_macro_halo * $units)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    }
}
set intruders 0
set outside 0
set first_fault ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside
        if {$first_fault eq ""} { set first_fault "[$inst getName] outside the core" }
    }
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2 macro
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$first_fault eq ""} { set first_fault "[$inst getName] within the halo of $macro" }
        }
    }
}
verdict keepouts [expr {$intruders == 0 && $outside == 0}] \
    "$intruders cells in a macro halo of $fp_macro_halo um, $outside outside the core $first_fault"

set reserved_layer [$tech findLayer $rule_reserved_layer]
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved_layer && [$box getDX] == [$die dx]} {
        incr blocked
    }
}
set tracks [expr {int(floor(([um [$die yMax]] - $rule_reserved_first) / $rule_reserved_pitch)) + 1}]
verdict reserved_blocks [expr {$blocked == $tracks}] "$blocked of $tracks reserved $rule_reserved_layer tracks blocked across the die"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Side and stretch of a port's pin: west, east, south or north, and the
# position along that edge
proc pin_place {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { return [list west $y [[$box getTechLayer] getName]] }
            if {[$box xMax] >= [$die xMax]} { return [list east $y [[$box getTechLayer] getName]] }
            if {[$box yMin] <= [$die yMin]} { return [list south $x [[$box getTechLayer] getName]] }
            if {[$box yMax] >= [$die yMax]} { return [list north $x [[$box getTechLayer] getName]] }
            return [list inside $x [[$box getTechLayer] getName]]
        }
    }
    return [list none 0 ""]
}

set third [expr {[$die dy] / 3.0}]
lassign $pin_reg_span reg_from reg_to
set reg_low  [expr {[$core xMin] + $reg_from * $units}]
set reg_high [expr {[$core xMin] + $reg_to * $units}]
set gaps {}
foreach buffer $fp_south_buffers {
    if {[dict exists $slots $buffer a]} {
        lappend gaps [[dict get $slots $buffer a] getBBox]
    }
}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    lassign [pin_place $bterm] side along layer
    switch -glob -- $name {
        vin_*   { set ok [expr {$side eq "west" && $along >= $third && $along <= 2 * $third}] }
        vout_*  { set ok [expr {$side eq "east" && $along >= $third && $along <= 2 * $third}] }
        reg_*   { set ok [expr {$side eq "south" && $along >= $reg_low && $along <= $reg_high}] }
        scan_*  {
            set ok [expr {$side eq "south" && [llength $gaps] == 2 && \
                $along >= [[lindex $gaps 0] xMax] && $along <= [[lindex $gaps 1] xMin]}]
        }
        pix_clk {
            set corner [expr {2 * $pin_clock_inset * $units + [$core xMin]}]
            set ok [expr {($side eq "south" && $along <= $corner) || ($side eq "west" && $along <= $corner)}]
        }
        pix_rst_n { set ok [expr {$side eq "west"}] }
        default { set ok [expr {$side ne "none"}] }
    }
    set layer_ok [expr {$layer in [list $pin_hor_layer $pin_ver_layer]}]
    if {!$ok || !$layer_ok} {
        lappend pin_faults [format "%s on %s at %.2f (%s)" $name $side [um $along] $layer]
    }
}
verdict pins [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] misplaced: [join [lrange $pin_faults 0 4] {; }]" : "$pin_count signal pins on their planned edges"}]

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The file itself: orders count up from 0 along each edge with the offset, and
# each video input stands level with its output
set file_faults {}
if {[catch {flow_read_pin_order $pin_order_file} pin_rows]} {
    lappend file_faults $pin_rows
    set pin_rows [dict create]
}
foreach edge {west east south north} {
    set along_edge {}
    dict for {name row} $pin_rows {
        lassign $row row_edge layer order pitch offset
        if {$row_edge eq $edge} {
            lappend along_edge [list $name $order $offset]
        }
    }
    set index 0
    foreach entry [lsort -real -index 2 $along_edge] {
        lassign $entry name order offset
        if {$order != $index} {
            lappend file_faults "$name is order $order on $edge, $index by its offset"
        }
        incr index
    }
}
dict for {name row} $pin_rows {
    if {[regsub {^vin_} $name vout_ twin] && [dict exists $pin_rows $twin]} {
        if {[lindex $row 4] != [lindex [dict get $pin_rows $twin] 4]} {
            lappend file_faults "$name and $twin are not level"
        }
    }
}
verdict pin_file [expr {[llength $file_faults] == 0}] \
    [expr {[llength $file_faults] ? [join [lrange $file_faults 0 4] "; "] : "[dict size $pin_rows] rows in [file tail $pin_order_file]"}]

# Placed pins against the file: edge, layer, offset and track
set order_faults {}
set held 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pin_rows $name]} {
        lappend order_faults "$name has no row"
        continue
    }
    lassign [dict get $pin_rows $name] edge layer order pitch offset
    lassign [pin_place $bterm] side along placed_layer
    if {$side ne $edge || $placed_layer ne $layer || abs([um $along] - $offset) > $pin_tolerance} {
        lappend order_faults [format "%s on %s %s at %.3f, file %s %s at %.3f" \
            $name $side $placed_layer [um $along] $edge $layer $offset]
        continue
    }
    if {![info exists pin_tracks($layer)]} {
        set pin_tracks($layer) [flow_pin_tracks [$tech findLayer $layer]]
    }
    if {$along ni $pin_tracks($layer)} {
        lappend order_faults [format "%s at %.3f off the %s tracks" $name [um $along] $placed_layer]
    } else {
        incr held
    }
}
dict for {name row} $pin_rows {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend order_faults "row $name names no port"
    }
}
verdict pin_order [expr {[llength $order_faults] == 0 && $held > 0}] \
    [expr {[llength $order_faults] ? "[llength $order_faults] faults: [join [lrange $order_faults 0 4] {; }]" : \
        "$held pins on the file's edge, layer and track, within $pin_tolerance um of its offset"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# No Liberty is read here, so flops are known by their pins

# Buffers and inverters, which repair puts into a chain in pairs
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [regexp {_(buf|inv)_} [$master getName]]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Sinks of a net as {iterm inversions}, looking through buffers and inverters
proc sinks_of {net {inversions 0}} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [output_of $inst]
            if {$out ne ""} {
                set step [string match *_inv_* [[$inst getMaster] getName]]
                set found [concat $found [sinks_of [$out getNet] [expr {$inversions + $step}]]]
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    return $found
}

# Port behind a pin, looking back through buffers, inverters and clock gates
proc port_behind {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach pin {CLK A} {
            set next [$driver findITerm $pin]
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

set scan_flops [dict create]
set enable_faults 0
foreach inst [$block getInsts] {
    if {[$inst findITerm $scan_data] ne "NULL" && [$inst findITerm $scan_enable] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        dict set scan_flops [$inst getName] ""
        if {[port_behind [$inst findITerm $scan_enable]] ne $scan_enable_port} {
            incr enable_faults
        }
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$inst findITerm $scan_data] eq "NULL" && [$inst findITerm CLK] ne "NULL" \
        && [$inst findITerm Q] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        incr plain_flops
    }
}
verdict scan_flops [expr {[dict size $scan_flops] > 0 && $plain_flops == 0 && $enable_faults == 0}] \
    "[dict size $scan_flops] scan flops, $plain_flops flops without scan, $enable_faults scan enables not on $scan_enable_port"

set chain_faults {}
dict for {clock spec} $scan_chains {
    lassign $spec indices in_format out_format mode_port and_name
    set lengths {}
    foreach index $indices {
        set in_port  [format $in_format $index]
        set out_port [format $out_format $index]
        set bterm [$block findBTerm $in_port]
        if {$bterm eq "NULL"} {
            lappend chain_faults "no port $in_port"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set last ""
        set first ""
        set ended 0
        while {1} {
            set data {}
            set gate ""
            set sinks [sinks_of $net]
            foreach entry $sinks {
                lassign $entry sink inversions
                if {[[$sink getMTerm] getName] eq $scan_data} {
                    lappend data $entry
                }
                set out [output_of [$sink getInst]]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    foreach port [[$out getNet] getBTerms] {
                        if {[$port getName] eq $out_port} { set gate [$sink getInst] }
                    }
                }
            }
            # A first stage feeds its second stage and nothing else of scan
            if {$first ne ""} {
                set next [expr {[llength $data] == 1 ? [[lindex $data 0 0] getInst] : ""}]
                foreach entry $sinks {
                    set other [[lindex $entry 0] getInst]
                    if {$other ne $next && ([dict exists $scan_flops [$other getName]] || $other eq $gate)} {
                        lappend chain_faults "chain $index: first stage $first feeds [$other getName]"
                    }
                }
            }
            if {$gate ne ""} {
                set mode_ok 0
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        foreach port [[$iterm getNet] getBTerms] {
                            if {[$port getName] eq $mode_port} { set mode_ok 1 }
                        }
                    }
                }
                if {!$mode_ok} {
                    lappend chain_faults "$out_port is not gated by $mode_port"
                }
                set ended 1
                break
            }
            if {[llength $data] != 1} {
                lappend chain_faults "chain $index branches or breaks after $length flops ([llength $data] scan inputs)"
                break
            }
            lassign [lindex $data 0] sink inversions
            if {$inversions % 2} {
                lappend chain_faults "chain $index inverts ahead of [[$sink getInst] getName]"
            }
            set flop [$sink getInst]
            set name [$flop getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne ""} {
                lappend chain_faults "chain $index reaches $name twice or a flop without scan"
                break
            }
            dict set scan_flops $name $index
            set domain [port_behind [$flop findITerm CLK]]
            if {$domain ne $clock} {
                lappend chain_faults "chain $index of $clock holds $name on '$domain'"
            }
            incr length
            set last $name
            set first ""
            foreach pattern $scan_first_stages {
                if {[string match $pattern [string map {\\ {}} $name]]} {
                    set first $name
                }
            }
            set net [[$flop findITerm Q] getNet]
        }
        if {$ended && $first ne ""} {
            lappend chain_faults "chain $index ends on $first"
        }
        lappend lengths $length
    }
    if {[llength $lengths] > 1} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > 1} {
            lappend chain_faults "chains of $clock differ by $spread flops"
        }
    }
    puts "floorplan check: chains on $clock: $lengths"
}
set loose 0
dict for {name index} $scan_flops {
    if {$index eq ""} { incr loose }
}
if {$loose} {
    lappend chain_faults "$loose scan flops in no chain"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "[dict size $scan_chains] clocks, every scan flop in one chain of its own clock"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

proc layer_index {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set layer_faults {}
lassign $rule_signal_layers signal_low signal_high
lassign $flow_signal_layers flow_low flow_high
if {[layer_index $flow_low] < [layer_index $signal_low] || [layer_index $flow_high] > [layer_index $signal_high]} {
    lappend layer_faults "flow signal layers $flow_signal_layers outside $rule_signal_layers"
}
if {[llength $rule_clock_trunk_layers] != 2} {
    lappend layer_faults "clock trunk rule is not a layer range"
}
set allowed_grid [concat [list [lindex $rule_signal_layers 0]] $rule_grid_layers]
set chip_shapes 0
set grid_faults 0
set jog_layer [$tech findLayer Metal4]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $rule_chip_layers} {
                incr chip_shapes
            } elseif {$layer ni $allowed_grid} {
                if {[$box getTechLayer] ne $jog_layer || [um [$box getDY]] > 4 * $rule_stack_jog} {
                    incr grid_faults
                }
            }
        }
    }
    set route [$net getWire]
    if {$route ne "NULL"} {
        set shapes [odb::new_dbWireShapeItr]
        $shapes begin $route
        set shape [odb::new_dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > [layer_index $signal_high]} {
                incr chip_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $rule_chip_layers} {
                incr chip_shapes
            }
        }
    }
}
if {$chip_shapes} {
    lappend layer_faults "$chip_shapes shapes above $signal_high or on $rule_chip_layers"
}
if {$grid_faults} {
    lappend layer_faults "$grid_faults grid shapes off $allowed_grid and the stack jogs"
}
verdict layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join $layer_faults "; "] : "signals $flow_signal_layers, grid $allowed_grid, nothing on $rule_chip_layers"}]

puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0} {
    puts "floorplan check: FAIL"
    exit 1
}
puts "floorplan check: PASS"

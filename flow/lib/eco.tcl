# ==============================================================================
# eco.tcl
# Metal-only changes from spare cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Logic values
# ------------------------------------------------------------------------------

# Values of every net that the given nets alone decide, through the
# combinational cells below them. Each value is a mask over all 2^n
# assignments of the n given nets, bit k of a mask being the net's value for
# assignment k. Returns a dict from net name to mask.
proc flow_eco_values {inputs} {
    set count [expr {1 << [llength $inputs]}]
    set all [expr {(1 << $count) - 1}]
    set values [dict create]
    set index 0
    foreach name $inputs {
        set mask 0
        for {set k 0} {$k < $count} {incr k} {
            if {($k >> $index) & 1} {
                set mask [expr {$mask | (1 << $k)}]
            }
        }
        dict set values $name $mask
        incr index
    }
    set front $inputs
    while {[llength $front]} {
        set next {}
        foreach name $front {
            foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isSequential] || [$master getType] ne "CORE"} {
                    continue
                }
                set known [dict create]
                set ready 1
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal]} {
                        continue
                    }
                    set net [$input getNet]
                    if {$net eq "NULL" || ![dict exists $values [$net getName]]} {
                        set ready 0
                        break
                    }
                    dict set known [[$input getMTerm] getName] [dict get $values [$net getName]]
                }
                if {!$ready} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    set out_name [[$output getNet] getName]
                    if {[dict exists $values $out_name]} {
                        continue
                    }
                    set pin [lindex [get_lib_pins */[$master getName]/[[$output getMTerm] getName]] 0]
                    set function [get_property $pin function]
                    set expression [string map {! ~ * & + |} $function]
                    set expression [regsub -all {\m([A-Z][A-Z0-9_]*)\M} $expression {[dict get $known \1]}]
                    dict set values $out_name [expr "([subst $expression]) & $all"]
                    lappend next $out_name
                }
            }
        }
        set front $next
    }
    return $values
}

# Nets under the prefix whose mask equals the given one, sorted by name
proc flow_eco_nets_of {values mask prefix} {
    set found {}
    dict for {name value} $values {
        if {$value == $mask && [string match "$prefix*" $name]} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

# An iterm moved to another net, through the dont_touch of its cell
proc flow_eco_move {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep
}

# The free spare of the master nearest to (x, y) in dbu: every input still on
# a spare tie and the output unconnected
proc flow_eco_spare {master x y prefix} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match ${prefix}_* [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${prefix}_*_tie_* [$net getName]])} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen $inst
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master"
    }
    return $chosen
}

# A spare gate put between a load pin and its net: the gate's inputs take the
# nets given by pin, where tie_high names the high tie of the spare's own
# group, and its output drives the load pin alone on a new net. Without a
# load the new net has no sink yet, and the gate is taken near the pin given
# instead. Returns the gate and the names of every net whose pins changed,
# and notes in eco_added and eco_removed the pins that each net gained and
# the boxes of those it lost.
proc flow_eco_gate {master inputs load name prefix {near ""}} {
    set block [ord::get_db_block]
    set box [[expr {$load eq "" ? $near : $load}] getBBox]
    set gate [flow_eco_spare $master [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $prefix]
    regexp "^(${prefix}_\\d+)_" [$gate getName] -> group
    set touched {}

    # Spares and their ties are dont_touch, which odb enforces on edits too
    $gate setDoNotTouch 0
    dict for {pin net_name} $inputs {
        if {$net_name eq "tie_high"} {
            set net_name ${group}_tie_high_net
        }
        set iterm [$gate findITerm $pin]
        set tie [$iterm getNet]
        lappend touched [$tie getName] $net_name
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        set net [$block findNet $net_name]
        set keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $keep
        dict lappend ::eco_added $net_name $iterm
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && ![string match ${prefix}_*_tie_* [[$iterm getNet] getName]] && \
            ![dict exists $inputs [[$iterm getMTerm] getName]]} {
            error "eco: [$gate getName] input [[$iterm getMTerm] getName] is neither given nor tied"
        }
    }
    set output [odb::dbNet_create $block $name]
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    if {$load ne ""} {
        lappend touched [[$load getNet] getName]
        set box [$load getBBox]
        dict lappend ::eco_removed [[$load getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $load disconnect
        $load connect $output
    }
    lappend touched $name
    $gate setDoNotTouch 1
    return [list $gate [lsort -unique $touched]]
}

# The input that shares a product term with the given input of a cell, from
# the cell's Liberty function, such as A2 for A1 of an AOI22
proc flow_eco_partner {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
            continue
        }
        set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$output getMTerm] getName]] 0] function]
        foreach {-> first second} [regexp -all -inline {\(([A-Z][A-Z0-9_]*)\*([A-Z][A-Z0-9_]*)\)} $function] {
            if {$first eq $pin} {
                return [$inst findITerm $second]
            }
            if {$second eq $pin} {
                return [$inst findITerm $first]
            }
        }
    }
    error "eco: no product term with [$inst getName]/$pin"
}

# The data input of a register's load multiplexer: from the D pin back
# through single-input cells to the first cell with more inputs, then the
# input of that cell whose chain of single-input cells starts at a cell under
# the source prefix. Returns that input's iterm.
proc flow_eco_data_pin {register source} {
    set iterm [$register findITerm D]
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: no driver ahead of [$register getName]"
        }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] > 1} {
            break
        }
        set iterm [lindex $inputs 0]
    }
    set found {}
    foreach input $inputs {
        set net [$input getNet]
        while 1 {
            set start ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set start [$other getInst]
                }
            }
            if {$start eq ""} {
                break
            }
            set ins [lmap pin [$start getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $ins] != 1 || [[$start getMaster] isSequential]} {
                break
            }
            set net [[lindex $ins 0] getNet]
        }
        if {$start ne "" && [string match "$source*" [$start getName]]} {
            lappend found $input
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] data inputs from $source ahead of [$register getName]"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# The net's wire made anew from DEF routing statements: a wire between two
# points, a via at a point, or a patch at a point, each on its own path
proc flow_eco_encode {net statements} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements {
        set words [regexp -all -inline {\S+} [string map {( " " ) " "} $statement]]
        set layer [$tech findLayer [lindex $words 0]]
        if {$layer eq "NULL"} {
            error "eco: no layer in '$statement'"
        }
        set rest [lrange $words 1 end]
        lassign $rest x y
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        set rest [lrange $rest 2 end]
        if {[llength $rest] == 2 && [string is integer -strict [string map {* 0} [lindex $rest 0]]]} {
            lassign $rest x2 y2
            $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
        } elseif {[llength $rest] == 5 && [lindex $rest 0] eq "RECT"} {
            $encoder addRect {*}[lrange $rest 1 end]
        } elseif {[llength $rest] == 1} {
            set via [$tech findVia [lindex $rest 0]]
            if {$via eq "NULL"} {
                set via [$block findVia [lindex $rest 0]]
                if {$via eq "NULL"} {
                    error "eco: no via [lindex $rest 0]"
                }
                $encoder addVia $via
            } else {
                $encoder addTechVia $via
            }
        } else {
            error "eco: routing statement '$statement' is not a wire, via or patch"
        }
    }
    $encoder end
}

# DEF routing statements of a net's wire, in the forms that the encoder
# above takes, vias named on their lower layer
proc flow_eco_statements {net} {
    set statements {}
    if {[$net getWire] eq "NULL"} {
        return $statements
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while 1 {
        set op [$decoder next]
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    lappend statements "$layer ( $last ) ( $point )"
                }
                set last $point
            }
            6 - 7 {
                set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                lappend statements "$bottom ( $last ) [$via getName]"
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            }
            8 {
                lappend statements "$layer ( $last ) RECT ( [$decoder getRect] )"
            }
            9 - 10 - 11 {
            }
            12 {
                break
            }
            default {
                error "eco: wire of [$net getName] holds an unknown code $op"
            }
        }
    }
    return $statements
}

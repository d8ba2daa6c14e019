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
# instead. Returns the gate and the names of every net whose pins changed.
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

# ==============================================================================
# check_spares.tcl
# Spare cells within reach of every logic register
# ==============================================================================

# Usage: openroad -exit scripts/check_spares.tcl
# with CHECK_DEF and CHECK_LEFS set, and the flow's settings found through
# FLOW_RULES as for a flow stage. CHECK_SPARES_USED may name a file that
# lists the spares a metal-only change has put to use, one a line, which
# must then be exactly those in use. Exits 1 on a violation.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. flow mayapple_cac setup.tcl]

set block [ord::get_db_block]
set failures 0

proc verdict {item ok message} {
    puts [format "spares: %-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $message]
    if {!$ok} {
        incr ::failures
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# The capture flops of each line buffer stand in the channel between its
# banks, where no spare may go, and need none of their own
set banks [dict create]
foreach inst [flow_insts_of $fp_macro_master] {
    lassign [flow_macro_slot $inst] buffer bank
    dict set banks $buffer $bank [$inst getBBox]
}
set channels {}
dict for {buffer pair} $banks {
    set a [dict get $pair a]
    set b [dict get $pair b]
    lappend channels [list [flow_um [$b xMin]] [flow_um [$b yMax]] [flow_um [$a xMax]] [flow_um [$a yMin]]]
}

# ------------------------------------------------------------------------------
# Spares and registers
# ------------------------------------------------------------------------------

set listed {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set handle [open $::env(CHECK_SPARES_USED)]
    set listed [lsort [lsearch -all -inline -not [split [read $handle] \n] {}]]
    close $handle
}
set used {}

set kinds [dict create]
foreach {master count} $spare_gates {
    dict set kinds $master {}
}
dict set kinds $spare_flop {}
set registers {}
set spare_count 0
set spare_area 0.0
set open_faults {}
set tie_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match ${spare_prefix}_* $name]} {
        incr spare_count
        set spare_area [expr {$spare_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
        if {[$master getName] in [list $spare_tie_low $spare_tie_high]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in [list CLK $scan_data $scan_enable] ||
                [$master getName] eq $spare_flop && [$mterm getIoType] eq "OUTPUT"} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] > 1 ||
                [$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match ${spare_prefix}_*_tie_* [$net getName]])} {
                set free 0
            }
        }
        if {!$free && [lsearch -exact $listed $name] >= 0} {
            lappend used $name
            continue
        }
        if {[dict exists $kinds [$master getName]]} {
            dict lappend kinds [$master getName] [centre $inst]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[$master getName] ne $spare_flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend open_faults "$name/[$mterm getName]"
                }
            } elseif {[$mterm getName] ni [list CLK $scan_data $scan_enable]} {
                if {$net eq "NULL" || ![string match ${spare_prefix}_*_tie_* [$net getName]]} {
                    lappend tie_faults "$name/[$mterm getName]"
                }
            }
        }
        continue
    }
    # Registers by their clock pin, since no Liberty is read
    if {[$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL" || [$master getName] eq $clock_gate_master} {
        continue
    }
    lassign [centre $inst] x y
    set inside 0
    foreach box $channels {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend registers [list $name $x $y]
    }
}

verdict count [expr {$spare_count > 0 && [llength $registers] > 0}] \
    [format "%d spare cells, %.1f um2, %d registers outside the channels" $spare_count $spare_area [llength $registers]]
set unused [lmap name $listed {expr {$name in $used ? [continue] : $name}}]
verdict used [expr {[llength $unused] == 0}] \
    [expr {[llength $unused] ? "listed as used but free: [join [lrange $unused 0 4] {, }]" : \
        "[llength $used] spares in use as listed, the rest free"}]
verdict inputs_tied [expr {[llength $tie_faults] == 0}] \
    [expr {[llength $tie_faults] ? [join [lrange $tie_faults 0 4] ", "] : "every gate input and flop data and reset on a spare tie"}]
verdict gate_outputs_open [expr {[llength $open_faults] == 0}] \
    [expr {[llength $open_faults] ? [join [lrange $open_faults 0 4] ", "] : "no spare gate output drives a load"}]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Straight-line distance between cell centres, from every register outside
# the channels to the nearest free spare of each kind
dict for {kind points} $kinds {
    if {![llength $points]} {
        verdict reach_$kind 0 "no spare $kind"
        continue
    }
    set worst 0.0
    set worst_name ""
    foreach register $registers {
        lassign $register name x y
        set best ""
        foreach point $points {
            lassign $point px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_name $name
        }
    }
    verdict reach_$kind [expr {$worst <= $spare_reach}] \
        [format "%3d spares, farthest register %.1f um away (at most %.1f), %s" \
            [llength $points] $worst $spare_reach $worst_name]
}

if {$failures > 0} {
    puts "spares: FAIL ($failures)"
    exit 1
}
puts "spares: PASS"

# ==============================================================================
# abstract.tcl
# Mayapple-CAC LEF abstract for the chip's top level
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_out [flow_env VIEWS_OUT $flow_root/build/views]
file mkdir $views_out

read_db $flow_out/final.odb

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# The writer gives the pins with their antenna areas, and one obstruction over
# the die on each layer in use. The pins are kept and the obstructions are
# drawn anew below.
set raw_lef $views_out/${flow_top}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set supply_layer   TopMetal1

proc dbu {value} {
    return [expr {round($value * $::units)}]
}

proc um {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}

# ------------------------------------------------------------------------------
# Rectangles
# ------------------------------------------------------------------------------

# Die area left free by the openings, as rectangles. The die is cut into bands
# at every opening's edge, each band into the runs between openings, and runs
# of equal extent in neighbouring bands are joined.
proc die_less {die openings} {
    lassign $die die_x1 die_y1 die_x2 die_y2
    set cuts [list $die_y1 $die_y2]
    foreach box $openings {
        lassign $box x1 y1 x2 y2
        lappend cuts [expr {max($die_y1, min($die_y2, $y1))}] [expr {max($die_y1, min($die_y2, $y2))}]
    }
    set cuts [lsort -integer -unique $cuts]
    set boxes {}
    set running [dict create]
    for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
        set low  [lindex $cuts $i]
        set high [lindex $cuts [expr {$i + 1}]]
        set spans {}
        foreach box $openings {
            lassign $box x1 y1 x2 y2
            if {$y1 <= $low && $y2 >= $high} {
                lappend spans [list [expr {max($die_x1, $x1)}] [expr {min($die_x2, $x2)}]]
            }
        }
        set free {}
        set x $die_x1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} { lappend free [list $x $x1] }
            set x [expr {max($x, $x2)}]
        }
        if {$x < $die_x2} { lappend free [list $x $die_x2] }
        set next [dict create]
        foreach span $free {
            dict set next $span [expr {[dict exists $running $span] ? [dict get $running $span] : $low}]
        }
        dict for {span start} $running {
            if {![dict exists $next $span]} {
                lappend boxes [list [lindex $span 0] $start [lindex $span 1] $low]
            }
        }
        set running $next
    }
    dict for {span start} $running {
        lappend boxes [list [lindex $span 0] $start [lindex $span 1] $die_y2]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $boxes]]
}

# Spacing that an obstruction wider than any table row keeps to a shape whose
# parallel run with it is the shape's longer side
proc clearance {layer box} {
    lassign $box x1 y1 x2 y2
    set run [expr {max($x2 - $x1, $y2 - $y1)}]
    return [[$::tech findLayer $layer] getSpacing [dbu 100.0] $run]
}

# A box that lies within another of the same layer
proc contained {box boxes} {
    lassign $box layer x1 y1 x2 y2
    foreach other $boxes {
        lassign $other other_layer other_x1 other_y1 other_x2 other_y2
        if {$other ne $box && $other_layer eq $layer && $other_x1 <= $x1 && $other_y1 <= $y1
                && $other_x2 >= $x2 && $other_y2 >= $y2} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Pins of the written abstract
# ------------------------------------------------------------------------------

set handle [open $raw_lef]
set raw [split [read $handle] "\n"]
close $handle

# Supply pins keep their stripes on the supply layer alone, without the end
# pieces that repeat part of a stripe
set header {}
set pins {}
set pin_text [dict create]
set pin_boxes [dict create]
set pin ""
set section header
foreach line $raw {
    if {$section eq "header" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section pins
    }
    if {$section eq "pins" && [regexp {^\s*OBS\s*$} $line]} {
        set section obs
    }
    switch $section {
        header {
            lappend header $line
            if {[regexp {^\s*CLASS\s+BLOCK} $line]} {
                lappend header "  SYMMETRY Y ;"
            }
        }
        pins {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                lappend pins $pin
                dict set pin_text $pin {}
                dict set pin_boxes $pin {}
                set supply 0
                set layer ""
                set pending {}
            }
            if {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
                set supply 1
            }
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> next_layer] || [regexp {^\s*END\M} $line]} {
                foreach box $pending {
                    if {![contained $box [dict get $pin_boxes $pin]]} {
                        dict lappend pin_text $pin [format "        RECT  %s %s %s %s ;" \
                            {*}[lmap value [lrange $box 1 end] {um $value}]]
                    }
                }
                set pending {}
            }
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $supply && $layer ne $supply_layer} {
                error "abstract: supply pin $pin has a shape on $layer, not only on $supply_layer"
            }
            if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
                set box [list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
                dict lappend pin_boxes $pin $box
                lappend pending $box
                continue
            }
            dict lappend pin_text $pin $line
        }
    }
}
if {[llength $pins] == 0} {
    error "abstract: no pins in $raw_lef"
}

# ------------------------------------------------------------------------------
# Openings
# ------------------------------------------------------------------------------

# Every pin keeps the spacing that an obstruction must leave to it
set openings [dict create]
foreach layer $blocked_layers {
    dict set openings $layer {}
}
dict for {pin boxes} $pin_boxes {
    foreach box $boxes {
        set layer [lindex $box 0]
        if {![dict exists $openings $layer]} { continue }
        set space [clearance $layer [lrange $box 1 end]]
        lassign [lrange $box 1 end] x1 y1 x2 y2
        dict lappend openings $layer [list [expr {$x1 - $space}] [expr {$y1 - $space}] \
            [expr {$x2 + $space}] [expr {$y2 + $space}]]
    }
}

# Each reserved track stays open over the die, as wide as a chip wire and its
# spacing to the obstruction between two tracks, which is the widest grid
# stripe that the rules allow there
set track_first [dbu $rule_reserved_first]
set track_pitch [dbu $rule_reserved_pitch]
set track_wire  [dbu $rule_reserved_wire_width]
set between     [dbu $rule_grid_stripe_max_width]
set reserved    [$tech findLayer $rule_reserved_layer]
set reach [expr {$track_wire / 2 + [$reserved getSpacing [expr {max($between, $track_wire)}] [$die dx]]}]
if {$track_pitch - 2 * $reach < $between} {
    error "abstract: reserved tracks [um $track_pitch] apart leave no [um $between] obstruction between them"
}
set tracks 0
for {set k [expr {int(floor(double([$die yMin] - $reach - $track_first) / $track_pitch))}]} {1} {incr k} {
    set y [expr {$track_first + $k * $track_pitch}]
    if {$y - $reach >= [$die yMax]} { break }
    if {$y + $reach <= [$die yMin]} { continue }
    dict lappend openings $rule_reserved_layer [list [$die xMin] [expr {$y - $reach}] [$die xMax] [expr {$y + $reach}]]
    incr tracks
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set lef $views_out/$flow_top.lef
set handle [open $lef w]
puts $handle [join $header "\n"]
foreach pin $pins {
    puts $handle [join [dict get $pin_text $pin] "\n"]
}
puts $handle "  OBS"
foreach layer $blocked_layers {
    set boxes [die_less $die_box [dict get $openings $layer]]
    puts $handle "    LAYER $layer ;"
    foreach box $boxes {
        puts $handle [format "      RECT  %s %s %s %s ;" {*}[lmap value $box {um $value}]]
    }
    puts "abstract: $layer [llength [dict get $openings $layer]] openings, [llength $boxes] obstructions"
}
puts $handle "  END"
puts $handle "END $flow_top"
puts $handle ""
puts $handle "END LIBRARY"
close $handle

puts "abstract: [llength $pins] pins, $tracks reserved tracks open [um [expr {2 * $reach}]] um wide, written to $lef"

# ==============================================================================
# check_abstract.tcl
# LEF abstract against the rules and the pin order
# ==============================================================================

# Usage: openroad -exit scripts/check_abstract.tcl
# with CHECK_TECH_LEF, CHECK_ABSTRACT, CHECK_RULES and CHECK_PINS set, and
# CHECK_PIN_TOLERANCE in um (default 0.005). Exits 1 on a violation.

set failures 0
set reported [dict create]

proc fail {kind message} {
    global failures reported
    incr failures
    dict incr reported $kind
    if {[dict get $reported $kind] <= 10} {
        puts "abstract: FAIL  $kind  $message"
    }
}

proc um {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}

proc box_text {box} {
    return "([um [lindex $box 0]] [um [lindex $box 1]]) ([um [lindex $box 2]] [um [lindex $box 3]])"
}

# Area of the die that no box covers, as rectangles, band by band
proc uncovered {die boxes} {
    lassign $die die_x1 die_y1 die_x2 die_y2
    set cuts [list $die_y1 $die_y2]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach y [list $y1 $y2] {
            if {$y > $die_y1 && $y < $die_y2} { lappend cuts $y }
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set boxes [lsort -integer -index 1 $boxes]
    set gaps {}
    for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
        set low  [lindex $cuts $i]
        set high [lindex $cuts [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$y1 > $low} { break }
            if {$y2 >= $high} { lappend spans [list $x1 $x2] }
        }
        set x $die_x1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} { lappend gaps [list $x $low [expr {min($x1, $die_x2)}] $high] }
            set x [expr {max($x, $x2)}]
            if {$x >= $die_x2} { break }
        }
        if {$x < $die_x2} { lappend gaps [list $x $low $die_x2 $high] }
    }
    return $gaps
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow {box space} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
}

if {[catch {

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_TECH_LEF CHECK_ABSTRACT CHECK_RULES CHECK_PINS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name is not set or names no readable file"
    }
}
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_ABSTRACT)
source $::env(CHECK_RULES)
set tolerance_um [expr {[info exists ::env(CHECK_PIN_TOLERANCE)] ? $::env(CHECK_PIN_TOLERANCE) : 0.005}]

set db    [ord::get_db]
set tech  [$db getTech]
set units [$tech getDbUnitsPerMicron]
set masters {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} { lappend masters $master }
    }
}
if {[llength $masters] != 1} {
    error "[llength $masters] blocks in $::env(CHECK_ABSTRACT), expected one"
}
set master [lindex $masters 0]
set width  [$master getWidth]
set height [$master getHeight]
set die    [list 0 0 $width $height]
set tolerance [expr {round($tolerance_um * $units)}]
puts "abstract: [$master getName] [um $width] x [um $height] um, [llength [$master getMTerms]] pins"

set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set supply_layer   TopMetal1
foreach layer [concat $blocked_layers $rule_chip_layers] {
    if {[$tech findLayer $layer] eq "NULL"} { error "layer $layer is not in the technology" }
}

# Shapes by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_shapes [dict create]
set signals {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        dict set supplies $name $type
    } else {
        lappend signals $name
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { continue }
            dict lappend pin_shapes [$layer getName] \
                [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc shapes_on {table layer} {
    return [expr {[dict exists $table $layer] ? [dict get $table $layer] : {}}]
}

# An obstruction wider than any table row keeps this much from a pin, for a
# run as long as the pin's longer side
proc clearance {layer box} {
    lassign $box x1 y1 x2 y2
    set run [expr {max($x2 - $x1, $y2 - $y1)}]
    return [[$::tech findLayer $layer] getSpacing [expr {100 * $::units}] $run]
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# A shape closes a track when it comes nearer to a chip wire on it than the
# layer's spacing for the pair allows
set reserved [$tech findLayer $rule_reserved_layer]
set first    [expr {round($rule_reserved_first * $units)}]
set period   [expr {round($rule_reserved_pitch * $units)}]
set wire     [expr {round($rule_reserved_wire_width * $units)}]
set tracks   {}
for {set y $first} {$y < $height} {incr y $period} {
    if {$y >= 0} { lappend tracks $y }
}
set closed [dict create]
set shapes [shapes_on $obstructions $rule_reserved_layer]
foreach shape [shapes_on $pin_shapes $rule_reserved_layer] {
    lappend shapes [lrange $shape 1 end]
}
foreach box $shapes {
    lassign $box x1 y1 x2 y2
    set spacing [$reserved getSpacing [expr {max($y2 - $y1, $wire)}] [expr {$x2 - $x1}]]
    set reach [expr {$wire / 2 + $spacing}]
    foreach y $tracks {
        if {$y1 < $y + $reach && $y2 > $y - $reach} {
            dict set closed $y 1
            fail track "y = [um $y] closed by the shape [box_text $box], which must keep [um $reach] from its centre"
        }
    }
}
puts "abstract: [llength $tracks] reserved tracks on $rule_reserved_layer, [dict size $closed] closed"

# ------------------------------------------------------------------------------
# Openings
# ------------------------------------------------------------------------------

# The die must be obstructed on every blocked layer except at the reserved
# tracks, which may be open as far as the widest grid stripe between two of
# them leaves, and at each pin with its clearance
set half_open [expr {(round($rule_reserved_pitch * $units) - round($rule_grid_stripe_max_width * $units)) / 2}]
foreach layer $blocked_layers {
    set allowed [shapes_on $obstructions $layer]
    foreach shape [shapes_on $pin_shapes $layer] {
        set box [lrange $shape 1 end]
        lappend allowed [grow $box [clearance $layer $box]]
    }
    if {$layer eq $rule_reserved_layer} {
        foreach y $tracks {
            lappend allowed [list 0 [expr {$y - $half_open}] $width [expr {$y + $half_open}]]
        }
    }
    set gaps [uncovered $die $allowed]
    foreach gap $gaps {
        fail opening "$layer [box_text $gap] is neither obstructed nor a pin's or a reserved track's"
    }
    puts "abstract: $layer [llength [shapes_on $obstructions $layer]] obstructions,\
          [llength [shapes_on $pin_shapes $layer]] pin shapes, [llength $gaps] other openings"
}

# Pins stand clear of the obstructions on their layer
dict for {layer shapes} $pin_shapes {
    foreach shape $shapes {
        set box [lrange $shape 1 end]
        set zone [grow $box [clearance $layer $box]]
        foreach obstruction [shapes_on $obstructions $layer] {
            if {[overlap $zone $obstruction]} {
                fail buried "[lindex $shape 0] on $layer [box_text $box] within spacing of the obstruction\
                    [box_text $obstruction]"
                break
            }
        }
    }
}

# Nothing of the block on the chip's layers
foreach layer $rule_chip_layers {
    foreach box [shapes_on $obstructions $layer] {
        fail chip_layer "obstruction on $layer [box_text $box]"
    }
    foreach shape [shapes_on $pin_shapes $layer] {
        fail chip_layer "pin [lindex $shape 0] on $layer [box_text [lrange $shape 1 end]]"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
        fail supply "no $type pin $name"
        continue
    }
    set stripes 0
    dict for {layer shapes} $pin_shapes {
        foreach shape $shapes {
            if {[lindex $shape 0] ne $name} { continue }
            if {$layer ne $supply_layer} {
                fail supply "$name has a shape on $layer [box_text [lrange $shape 1 end]]"
            } else {
                incr stripes
            }
        }
    }
    if {$stripes == 0} { fail supply "$name has no shape on $supply_layer" }
    puts "abstract: $name $stripes shapes on $supply_layer"
}
foreach name [dict keys $supplies] {
    if {$name ni {VDD VSS}} { fail supply "unexpected supply pin $name" }
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set handle [open $::env(CHECK_PINS)]
set rows [dict create]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} { continue }
    if {[llength $line] != 6 || [lindex $line 1] ni {west east south north}
            || ![string is integer -strict [lindex $line 3]]
            || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]]} {
        error "$::env(CHECK_PINS) line $number is not 'pin edge layer order pitch_um offset_um': $line"
    }
    set name [lindex $line 0]
    if {[dict exists $rows $name]} { error "$::env(CHECK_PINS) lists $name twice" }
    dict set rows $name [lrange $line 1 end]
}
close $handle

set placed 0
set by_edge [dict create]
foreach name $signals {
    if {![dict exists $rows $name]} {
        fail pin "$name is not in the pin order"
        continue
    }
    lassign [dict get $rows $name] edge layer order pitch offset
    set expected [expr {round($offset * $units)}]
    set found ""
    foreach shape [shapes_on $pin_shapes $layer] {
        if {[lindex $shape 0] ne $name} { continue }
        lassign [lrange $shape 1 end] x1 y1 x2 y2
        set touches [dict create west [expr {$x1 <= 0}] east [expr {$x2 >= $width}] \
                                 south [expr {$y1 <= 0}] north [expr {$y2 >= $height}]]
        if {![dict get $touches $edge]} { continue }
        set centre [expr {$edge in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
        set found $centre
        if {abs($centre - $expected) <= $tolerance} { break }
    }
    if {$found eq ""} {
        fail pin "$name has no $layer shape on the $edge edge"
    } elseif {abs($found - $expected) > $tolerance} {
        fail pin "$name is at [um $found] on the $edge edge, the pin order has [um $expected]"
    } else {
        incr placed
        dict lappend by_edge $edge [list $order $found $name]
    }
}
foreach name [dict keys $rows] {
    if {$name ni $signals} { fail pin "$name of the pin order is not a pin of the abstract" }
}

# Order along each edge from its south-west end
dict for {edge entries} $by_edge {
    set by_order  [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 2}]
    set by_offset [lmap entry [lsort -real -index 1 $entries] {lindex $entry 2}]
    if {$by_order ne $by_offset} {
        fail order "the $edge edge's order does not follow the pins' offsets"
    }
}
puts "abstract: [llength $signals] signal pins, $placed where the pin order puts them\
      (tolerance [format %.3f $tolerance_um] um)"

} message]} {
    puts "abstract: FAIL  error  $message"
    puts "abstract: FAIL"
    exit 1
}

if {$failures > 0} {
    puts "abstract: $failures violations"
    puts "abstract: FAIL"
    exit 1
}
puts "abstract: PASS"

# ==============================================================================
# floorplan.tcl
# Outline, tracks, macros and keep-outs
# ==============================================================================

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc flow_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
        }
    }
    return $area
}

proc flow_insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows laid from an exact core origin. initialize_floorplan snaps the core to
# whole rows from the die origin, which puts every rail on a Metal5 track,
# where no single jog length serves all four phases, so its rows are replaced.
proc flow_make_rows {site_name x y rows sites} {
    set block [ord::get_db_block]
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            break
        }
    }
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    set height [$site getHeight]
    set x0 [flow_dbu $x]
    set y0 [flow_dbu $y]
    for {set row 0} {$row < $rows} {incr row} {
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_$row $site $x0 [expr {$y0 + $row * $height}] \
            $orient HORIZONTAL $sites [$site getWidth]
    }
    $block setCoreArea [odb::new_Rect $x0 $y0 [expr {$x0 + $sites * [$site getWidth]}] \
        [expr {$y0 + $rows * $height}]]
}

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks from the LEF pitch of each routing layer. Horizontal layers start at
# the rail phase of the rows, vertical ones on the site grid from the die
# origin. The reserved layer keeps its LEF offset from the die origin and
# loses every reserved track. The other direction of each layer takes the
# pitch of the layers that run that way.
proc flow_make_tracks {layers row_offset} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set width  [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    foreach name $layers {
        set layer [$tech findLayer $name]
        dict set step [$layer getDirection] [$layer getPitch]
    }
    set x_step [dict get $step VERTICAL]
    set y_step [dict get $step HORIZONTAL]
    set y_offset [expr {[flow_dbu $row_offset] % $y_step}]

    foreach name $layers {
        set layer [$tech findLayer $name]
        set grid  [odb::dbTrackGrid_create $block $layer]
        $grid addGridPatternX 0 [expr {$width / $x_step + 1}] $x_step
        if {$name eq $::rule_reserved_layer} {
            set period [flow_dbu $::rule_reserved_pitch]
            set first  [flow_dbu $::rule_reserved_first]
            set track  [flow_dbu $::rule_reserved_track_pitch]
            for {set k 1} {$k < $period / $track} {incr k} {
                set origin [expr {$first + $k * $track}]
                $grid addGridPatternY $origin [expr {($height - $origin) / $period + 1}] $period
            }
        } else {
            $grid addGridPatternY $y_offset [expr {($height - $y_offset) / $y_step + 1}] $y_step
        }
    }
}

# Routing obstructions over every reserved track, one wire wide, so that the
# router keeps its spacing to a chip wire there
proc flow_block_reserved_tracks {} {
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer $::rule_reserved_layer]
    set die    [$block getDieArea]
    set half   [expr {[flow_dbu $::rule_reserved_wire_width] / 2}]
    set period [flow_dbu $::rule_reserved_pitch]
    set count  0
    for {set y [flow_dbu $::rule_reserved_first]} {$y <= [$die yMax]} {incr y $period} {
        set low  [expr {max($y - $half, [$die yMin])}]
        set high [expr {min($y + $half, [$die yMax])}]
        odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
        incr count
    }
    puts "floorplan: $count reserved $::rule_reserved_layer tracks blocked"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Line buffer and bank of a macro instance, from its hierarchical name
proc flow_macro_slot {inst} {
    set name [$inst getName]
    if {![regexp {gen_buffer\\?\[(\d+)\\?\][./\\]*u_bank_([ab])} $name -> buffer bank]} {
        if {![regexp {buffer[_\[]*(\d+).*bank_?([ab])} $name -> buffer bank]} {
            error "floorplan: cannot tell the line buffer and bank of $name"
        }
    }
    return [list $buffer $bank]
}

proc flow_place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "floorplan: %-52s %-3s %9.3f %9.3f" [$inst getName] $orient \
        [flow_um [$box xMin]] [flow_um [$box yMin]]]
}

# Placement blockage around a macro, clipped to the core
proc flow_macro_halo {inst halo} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set box   [$inst getBBox]
    set margin [flow_dbu $halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] \
        [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] \
        [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Rows of the pin order file as a dict: port -> {edge layer order pitch offset}.
# Any line that is not a comment or a whole row is an error.
proc flow_read_pin_order {path} {
    if {![file readable $path]} {
        error "pins: cannot read $path"
    }
    set channel [open $path]
    set rows [dict create]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set text [string trim [regsub {#.*$} $line {}]]
        if {$text eq ""} {
            continue
        }
        if {[catch {llength $text} count] || $count != 6} {
            close $channel
            error "pins: $path line $number is not a row of six fields: $line"
        }
        lassign $text name edge layer order pitch offset
        if {$edge ni {west east south north} || ![string is integer -strict $order] || $order < 0 ||
            ![string is double -strict $pitch] || ![string is double -strict $offset]} {
            close $channel
            error "pins: $path line $number cannot be read: $line"
        }
        if {[dict exists $rows $name]} {
            close $channel
            error "pins: $path names $name twice"
        }
        dict set rows $name [list $edge $layer $order $pitch $offset]
    }
    close $channel
    if {[dict size $rows] == 0} {
        error "pins: $path has no rows"
    }
    return $rows
}

# Track coordinates of a layer across its preferred direction, in database units
proc flow_pin_tracks {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Places every signal port where the pin order file puts it, on the die edge,
# as wide as the layer's wire and deep enough for its least area
proc flow_place_pin_order {path} {
    set rows  [flow_read_pin_order $path]
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set grid  [expr {max([$tech getManufacturingGrid], 1)}]

    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $rows [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins: no row for port [join [lrange $missing 0 4] {, }] ([llength $missing] in all) in $path"
    }
    set unknown {}
    foreach name [dict keys $rows] {
        if {[llength [get_ports -quiet $name]] != 1 || [$block findBTerm $name] eq "NULL"} {
            lappend unknown $name
        }
    }
    if {[llength $unknown]} {
        error "pins: row names no port: [join [lrange $unknown 0 4] {, }] in $path"
    }

    set tracks [dict create]
    dict for {name row} $rows {
        lassign $row edge layer order pitch offset
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            error "pins: $name names no routing layer $layer"
        }
        set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
        if {[$tech_layer getDirection] ne $across} {
            error "pins: $name on the $edge edge needs a [string tolower $across] layer, not $layer"
        }
        if {![dict exists $tracks $layer]} {
            dict set tracks $layer [flow_pin_tracks $tech_layer]
        }
        if {[flow_dbu $offset] ni [dict get $tracks $layer]} {
            error "pins: $name at $offset um is off the $layer tracks"
        }

        # The least area comes in square database units
        set width [$tech_layer getWidth]
        set depth [expr {max($width, int(ceil([$tech_layer getArea] / double($width))))}]
        set depth [flow_um [expr {$grid * int(ceil($depth / double($grid)))}]]
        set width [flow_um $width]
        set half  [expr {$depth / 2}]
        switch $edge {
            west  { set location [list $half $offset] }
            east  { set location [list [expr {[flow_um [$die xMax]] - $half}] $offset] }
            south { set location [list $offset $half] }
            north { set location [list $offset [expr {[flow_um [$die yMax]] - $half}]] }
        }
        if {$edge in {west east}} {
            set size [list $depth $width]
        } else {
            set size [list $width $depth]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }

    # The placer may have moved a pin to a free track, which the file forbids
    set moved {}
    dict for {name row} $rows {
        lassign $row edge layer order pitch offset
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$along != [flow_dbu $offset]} {
            lappend moved "$name at [flow_um $along], not $offset"
        }
    }
    if {[llength $moved]} {
        error "pins: [llength $moved] pins not where $path puts them: [join [lrange $moved 0 4] {; }]"
    }
    puts "floorplan: [dict size $rows] pins placed from [file tail $path]"
}

# ------------------------------------------------------------------------------
# Macro check
# ------------------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro and its halo
proc flow_check_macros {halo} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    set margin [flow_dbu $halo]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set inst [lindex $macros $i]
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid at ([flow_um $x], [flow_um $y])"
        }
        foreach other [lrange $macros [expr {$i + 1}] end] {
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] + $margin && [$box xMax] > [$near xMin] - $margin &&
                [$box yMin] < [$near yMax] + $margin && [$box yMax] > [$near yMin] - $margin} {
                lappend faults "$name overlaps [$other getName] or its halo"
            }
        }
    }
    if {[llength $faults]} {
        error "floorplan: [llength $faults] macro faults: [join [lrange $faults 0 3] {; }]"
    }
    puts "floorplan: [llength $macros] macros fixed, inside the core and apart"
}

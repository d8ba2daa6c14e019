#!/usr/bin/env tclsh
# ==============================================================================
# derive_rules.tcl
# Manufacturability rules derived from the kit's LEF
# ==============================================================================

# Usage: tclsh scripts/derive_rules.tcl OUT_DIR [TECH_LEF CELL_LEF]
# Writes OUT_DIR/rules.tcl for the flow and OUT_DIR/rules.rst for the chip owner.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: derive_rules.tcl OUT_DIR ?TECH_LEF CELL_LEF?"
    exit 2
}
set lef_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set tech_lef [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$lef_dir/sg13g2_tech.lef"}]
set cell_lef [expr {[llength $argv] > 2 ? [lindex $argv 2] : "$lef_dir/sg13g2_stdcell.lef"}]

# ------------------------------------------------------------------------------
# Rule inputs
# ------------------------------------------------------------------------------

set signal_layers     {Metal1 Metal5}
set clock_trunk       {Metal4 Metal5}
set grid_layers       {Metal5 TopMetal1}
set chip_layers       {TopMetal2}
set pad_min_pins      5
set pad_sites         1
set reserved_layer    Metal5
set reserved_period   4

# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc fail {message} {
    puts stderr "derive_rules: $message"
    exit 1
}

# Layers: name -> dict of type, direction, pitch, offset, width, area, spacing table
proc read_layers {text} {
    set layers [dict create]
    set order {}
    set name ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
            set name $layer
            lappend order $name
            dict set layers $name [dict create type "" direction "" pitch 0 offset 0 \
                width 0 area 0 spacing {} prl {} enclosure_below {0 0} cut_width 0]
            set in_table 0
            continue
        }
        if {$name eq ""} { continue }
        if {[regexp "^END\\s+$name\\s*\$" $line]} {
            set name ""
            continue
        }
        if {[regexp {^TYPE\s+(\S+)} $line -> value]} { dict set layers $name type $value }
        if {[regexp {^DIRECTION\s+(\S+)} $line -> value]} { dict set layers $name direction $value }
        if {[regexp {^PITCH\s+([0-9.]+)} $line -> value]} { dict set layers $name pitch $value }
        if {[regexp {^OFFSET\s+([0-9.]+)} $line -> value]} { dict set layers $name offset $value }
        if {[regexp {^WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
            dict set layers $name width $value
            dict set layers $name cut_width $value
        }
        if {[regexp {^AREA\s+([0-9.]+)} $line -> value]} { dict set layers $name area $value }
        if {[regexp {^ENCLOSURE\s+BELOW\s+([0-9.]+)\s+([0-9.]+)} $line -> a b]} {
            dict set layers $name enclosure_below [list $a $b]
        }
        if {[regexp {^SPACING\s+([0-9.]+)\s*;} $line -> value]} {
            if {[dict get $layers $name spacing] eq ""} {
                dict set layers $name spacing [list [list 0 $value]]
            }
        }
        if {[regexp {^PARALLELRUNLENGTH\s+(.*)$} $line -> values]} {
            dict set layers $name prl [regexp -all -inline {[0-9.]+} $values]
            dict set layers $name spacing {}
            set in_table 1
            continue
        }
        if {[info exists in_table] && $in_table && [regexp {^WIDTH\s+([0-9.]+)\s+(.*)$} $line -> width values]} {
            set row [list $width {*}[regexp -all -inline {[0-9.]+} $values]]
            dict set layers $name spacing [concat [dict get $layers $name spacing] [list $row]]
            if {[string first ";" $line] >= 0} { set in_table 0 }
        }
    }
    return [list $layers $order]
}

# Spacing from the table for a shape of this width and parallel run
proc spacing_for {layer_info width run} {
    set prl [dict get $layer_info prl]
    set best 0
    foreach row [dict get $layer_info spacing] {
        if {$width + 1e-9 < [lindex $row 0]} { continue }
        set values [lrange $row 1 end]
        if {[llength $prl] == 0} {
            set best [lindex $values 0]
            continue
        }
        set column 0
        for {set i 0} {$i < [llength $prl]} {incr i} {
            if {$run + 1e-9 >= [lindex $prl $i]} { set column $i }
        }
        set best [lindex $values $column]
    }
    return $best
}

# Cells: name -> count of signal pins, for CLASS CORE masters
proc read_cells {text} {
    set cells [dict create]
    set macro ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            set class ""
            set pins 0
            set pin ""
            continue
        }
        if {$macro eq ""} { continue }
        if {$class eq "" && [regexp {^CLASS\s+(\S+)} $line -> value]} { set class $value }
        if {[regexp {^PIN\s+(\S+)} $line -> value]} {
            set pin $value
            set supply 0
            continue
        }
        if {$pin ne "" && [regexp {^USE\s+(POWER|GROUND)} $line]} { set supply 1 }
        if {$pin ne "" && [regexp "^END\\s+$pin\\s*\$" $line]} {
            if {!$supply} { incr pins }
            set pin ""
            continue
        }
        if {[regexp "^END\\s+$macro\\s*\$" $line]} {
            if {$class eq "CORE"} { dict set cells $macro $pins }
            set macro ""
        }
    }
    return $cells
}

# Core site size, read line by line because a pattern over the whole file
# takes a minute in Tcl's engine
proc read_site_height {text} {
    set site ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^SITE\s+(\S+)} $line -> site]} {
            set class ""
            continue
        }
        if {$site eq ""} { continue }
        regexp {^CLASS\s+(\S+)} $line -> class
        if {$class eq "CORE" && [regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            return [list $width $height]
        }
        if {[regexp "^END\\s+$site\\s*\$" $line]} { set site "" }
    }
    fail "no core site in the cell LEF"
}

# Round to the manufacturing grid
proc on_grid {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc um {value} {
    return [format %.3f $value]
}

set tech_text [read_text $tech_lef]
set cell_text [read_text $cell_lef]
lassign [read_layers $tech_text] layers layer_order
set cells [read_cells $cell_text]
lassign [read_site_height $cell_text] site_width site_height
set grid 0.001
regexp {MANUFACTURINGGRID\s+([0-9.]+)} $tech_text -> grid

foreach layer [concat $signal_layers $clock_trunk $grid_layers $chip_layers] {
    if {![dict exists $layers $layer]} { fail "layer $layer is not in $tech_lef" }
}

# ------------------------------------------------------------------------------
# Padded masters
# ------------------------------------------------------------------------------

set padded {}
dict for {master pins} $cells {
    if {$pins >= $pad_min_pins} { lappend padded $master }
}
set padded [lsort $padded]
if {[llength $padded] == 0} { fail "no master has $pad_min_pins signal pins" }

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

set metal [dict get $layers $reserved_layer]
if {[dict get $metal direction] ne "HORIZONTAL"} {
    fail "$reserved_layer is not horizontal; the track arithmetic below assumes it is"
}
set track_pitch  [dict get $metal pitch]
set track_offset [dict get $metal offset]
set track_width  [dict get $metal width]
set period       [expr {$reserved_period * $track_pitch}]
set midpoint     [expr {$track_offset + $period / 2.0}]

# Widest grid stripe between two reserved tracks, with a long parallel run.
# The spacing depends on the stripe's own width, so take the widest table row
# whose spacing still leaves a stripe at least that wide.
set stripe_max 0
foreach row [lreverse [dict get $metal spacing]] {
    set spacing [spacing_for $metal [lindex $row 0] 1000.0]
    set width   [expr {$period - $track_width - 2 * $spacing}]
    if {$width + 1e-9 >= [lindex $row 0]} {
        set stripe_max [on_grid $width $grid]
        break
    }
}
if {$stripe_max <= 0} { fail "no grid stripe fits between reserved tracks" }

# Landing pad of the top via on the reserved layer
set layer_index [lsearch $layer_order $reserved_layer]
set top_cut     ""
foreach layer [lrange $layer_order [expr {$layer_index + 1}] end] {
    if {[dict get $layers $layer type] eq "CUT"} {
        set top_cut $layer
        break
    }
}
if {$top_cut eq ""} { fail "no cut layer above $reserved_layer" }
set cut [dict get $layers $top_cut]
lassign [dict get $cut enclosure_below] enclosure_x enclosure_y
set pad_size    [expr {[dict get $cut cut_width] + 2 * max($enclosure_x, $enclosure_y)}]
set pad_spacing [spacing_for $metal $pad_size $pad_size]

# Pad centres may lie within this distance of a midpoint
set window [expr {$period / 2.0 - $track_width / 2.0 - $pad_spacing - $pad_size / 2.0}]
if {$window <= 0} { fail "a $top_cut pad does not fit between reserved tracks" }

# Rail phases against the reserved pattern
set rail_pitch [expr {round($site_height / $track_pitch)}]
if {abs($rail_pitch * $track_pitch - $site_height) > 1e-6} {
    fail "rows ($site_height) are not a whole number of $reserved_layer tracks"
}
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
set phases [expr {$reserved_period / [gcd $rail_pitch $reserved_period]}]
set phase_step [expr {fmod($rail_pitch * $track_pitch, $period)}]

# The core origin places the phases symmetrically about a midpoint, so that one
# jog length serves every phase: the nearest phase must not overshoot the window
# when the farthest phase reaches it.
set first_offset [expr {-($phases - 1) * $phase_step / 2.0}]
set offsets {}
for {set n 0} {$n < $phases} {incr n} {
    set offset [expr {$first_offset + $n * $phase_step}]
    set offset [expr {fmod($offset + $period / 2.0 + 100 * $period, $period) - $period / 2.0}]
    lappend offsets $offset
}
set far  0
set near $period
foreach offset $offsets {
    set far  [expr {max($far, abs($offset))}]
    set near [expr {min($near, abs($offset))}]
}
set jog_min [expr {$far - $window}]
set jog_max [expr {$near + $window}]
if {$jog_min > $jog_max + 1e-9} { fail "no common jog for the $phases rail phases" }
set jog [on_grid [expr {($jog_min + $jog_max) / 2.0}] $grid]
set jog [expr {max($jog, 0.0)}]
set core_y_residue [on_grid [expr {fmod($midpoint + $first_offset + $period, $period)}] $grid]

# Every stack steps towards the midpoint, past it for the near phases
foreach offset $offsets {
    set landing [expr {$offset > 0 ? $offset - $jog : $offset + $jog}]
    if {abs($landing) > $window + 1e-9} { fail "phase at [um $offset] lands outside the window" }
}

# ------------------------------------------------------------------------------
# Flow rules
# ------------------------------------------------------------------------------

file mkdir $out_dir
set handle [open $out_dir/rules.tcl w]
puts $handle "# [string repeat = 78]"
puts $handle "# rules.tcl"
puts $handle "# Manufacturability rules for the flow"
puts $handle "# [string repeat = 78]"
puts $handle ""
puts $handle "# Derived from $tech_lef"
puts $handle "#          and $cell_lef"
puts $handle ""
puts $handle [format "%-32s {%s}" "set rule_signal_layers" $signal_layers]
puts $handle [format "%-32s {%s}" "set rule_clock_trunk_layers" $clock_trunk]
puts $handle [format "%-32s {%s}" "set rule_grid_layers" $grid_layers]
puts $handle [format "%-32s {%s}" "set rule_chip_layers" $chip_layers]
puts $handle ""
puts $handle [format "%-32s %s" "set rule_pad_sites" $pad_sites]
puts $handle "set rule_padded_masters {"
foreach master $padded { puts $handle "    $master" }
puts $handle "}"
puts $handle ""
puts $handle [format "%-32s %s" "set rule_reserved_layer" $reserved_layer]
puts $handle [format "%-32s %s" "set rule_reserved_first" [um $track_offset]]
puts $handle [format "%-32s %s" "set rule_reserved_pitch" [um $period]]
puts $handle [format "%-32s %s" "set rule_reserved_track_pitch" [um $track_pitch]]
puts $handle [format "%-32s %s" "set rule_reserved_wire_width" [um $track_width]]
puts $handle [format "%-32s %s" "set rule_reserved_midpoint" [um $midpoint]]
puts $handle [format "%-32s %s" "set rule_grid_stripe_max_width" [um $stripe_max]]
puts $handle ""
puts $handle [format "%-32s %s" "set rule_landing_cut" $top_cut]
puts $handle [format "%-32s %s" "set rule_landing_pad" [um $pad_size]]
puts $handle [format "%-32s %s" "set rule_landing_window" [um $window]]
puts $handle [format "%-32s %s" "set rule_rail_phases" $phases]
puts $handle [format "%-32s %s" "set rule_core_y_residue" [um $core_y_residue]]
puts $handle [format "%-32s %s" "set rule_stack_jog" [um $jog]]
close $handle

# ------------------------------------------------------------------------------
# Summary for the chip owner
# ------------------------------------------------------------------------------

set title "Mayapple-CAC manufacturability rules"
set handle [open $out_dir/rules.rst w]
puts $handle [string repeat = [string length $title]]
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "These rules were derived from the kit's technology and cell LEF"
puts $handle "(``[file tail $tech_lef]``, ``[file tail $cell_lef]``) when the block was built."
puts $handle "They only restrict what the kit allows."
puts $handle ""
puts $handle "1 Layers"
puts $handle "--------"
puts $handle ""
puts $handle "The block uses the layers below."
puts $handle ""
puts $handle "=====================  ========================"
puts $handle "Use                    Layers"
puts $handle "=====================  ========================"
puts $handle [format "%-21s  %s to %s" "Signals" {*}$signal_layers]
puts $handle [format "%-21s  %s to %s" "Clock trunk nets" {*}$clock_trunk]
puts $handle [format "%-21s  %s and %s" "Power grid" {*}$grid_layers]
puts $handle [format "%-21s  %s" "Chip (not used)" $chip_layers]
puts $handle "=====================  ========================"
puts $handle ""
puts $handle "A clock trunk net is one that drives only clock buffers and clock gates,"
puts $handle "which is every clock net above the leaf buffers."
puts $handle ""
puts $handle "2 Reserved tracks"
puts $handle "-----------------"
puts $handle ""
puts $handle "Every ${reserved_period}th $reserved_layer track, counted from the die origin, is kept free"
puts $handle "for chip nets across the whole block. The figures follow from the LEF."
puts $handle ""
puts $handle "==========================================  =========="
puts $handle "Figure                                      um"
puts $handle "==========================================  =========="
puts $handle [format "%-42s  %s" "$reserved_layer track pitch" [um $track_pitch]]
puts $handle [format "%-42s  %s" "First reserved track (y)" [um $track_offset]]
puts $handle [format "%-42s  %s" "Reserved track pitch" [um $period]]
puts $handle [format "%-42s  %s" "Width assumed for a chip wire" [um $track_width]]
puts $handle [format "%-42s  %s" "Widest grid stripe between reserved tracks" [um $stripe_max]]
puts $handle [format "%-42s  %s" "$top_cut landing pad" [um $pad_size]]
puts $handle [format "%-42s  %s" "Pad centre from midpoint, at most" [um $window]]
puts $handle [format "%-42s  %s" "Metal4 jog of every rail via stack" [um $jog]]
puts $handle [format "%-42s  %s" "Core origin y, modulo the reserved pitch" [um $core_y_residue]]
puts $handle "==========================================  =========="
puts $handle ""
puts $handle "No signal, clock, grid or pin shape of the block lies within spacing of a"
puts $handle "chip wire of that width on a reserved track. Rows are [um $site_height] um, which is"
puts $handle "$rail_pitch tracks, so the rails fall into $phases phases against the reserved pattern."
puts $handle ""
puts $handle "3 Placement padding"
puts $handle "-------------------"
puts $handle ""
puts $handle "The [llength $padded] masters below have $pad_min_pins or more signal pins and are padded by"
puts $handle "$pad_sites site on each side at every legalization."
puts $handle ""
puts $handle "========================  ==========="
puts $handle "Master                    Signal pins"
puts $handle "========================  ==========="
foreach master $padded {
    puts $handle [format "%-24s  %s" $master [dict get $cells $master]]
}
puts $handle "========================  ==========="
close $handle

puts "derive_rules: [llength $padded] padded masters, reserved pitch [um $period] um,\
      stripe <= [um $stripe_max] um, jog [um $jog] um, core y = [um $core_y_residue] mod [um $period]"

# ==============================================================================
# eco_picture.tcl
# PNG of the wires that a metal-only change routed again
# ==============================================================================

# Usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/eco_picture.tcl
# with PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (spaces between) and
# PICTURE_NETS (a file of net names, one a line) set

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The view frames the cells of the nets with a margin and shows their wires
# alone, every other wire and the fill being taken out of the session
set handle [open $::env(PICTURE_NETS)]
set names [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set x1 ""
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "picture: no routed net $name"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
        if {![info exists y1] || [$box yMin] < $y1} { set y1 [$box yMin] }
        if {![info exists x2] || [$box xMax] > $x2} { set x2 [$box xMax] }
        if {![info exists y2] || [$box yMax] > $y2} { set y2 [$box yMax] }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $names && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set units [$block getDbUnitsPerMicron]
set margin [expr {20 * $units}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    {expr {$value / double($units)}}]
puts "picture: [llength $names] nets in ([join $area {, }]) um"
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -area $area -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

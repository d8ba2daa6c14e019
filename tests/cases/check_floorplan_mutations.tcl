# ==============================================================================
# check_floorplan_mutations.tcl
# Placed design with a turned bank, moved or swapped pins
# ==============================================================================

# Usage: openroad -exit tests/cases/check_floorplan_mutations.tcl
# with CHECK_LEFS, MUTATE_DEF (a good placed DEF) and MUTATE_OUT set, and
# MUTATE_MODE=swap for two video inputs that trade places

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(MUTATE_DEF)
set block [ord::get_db_block]

# Two neighbouring video inputs trade places, which leaves both on their
# planned edge and stretch
if {[info exists ::env(MUTATE_MODE)] && $::env(MUTATE_MODE) eq "swap"} {
    set boxes {}
    foreach name {vin_data[3] vin_data[4]} {
        set bpin [lindex [[$block findBTerm $name] getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        lappend boxes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
    }
    lassign $boxes first second
    odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
    odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
    write_def $::env(MUTATE_OUT)
    exit 0
}

# Bank B of line buffer 2 turned to R0, so its pins face away from the channel
foreach inst [$block getInsts] {
    if {[string match {*gen_buffer*2*u_bank_b*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# One video output moved to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm {vout_data[0]}] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set x [expr {[$die xMax] / 2}]
    odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {[$die yMax] - 400}] [expr {$x + 100}] [$die yMax]
}

write_def $::env(MUTATE_OUT)

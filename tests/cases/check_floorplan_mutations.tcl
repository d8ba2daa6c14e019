# ==============================================================================
# check_floorplan_mutations.tcl
# Placed design with a turned bank and a moved pin
# ==============================================================================

# Usage: openroad -exit tests/cases/check_floorplan_mutations.tcl
# with CHECK_LEFS, MUTATE_DEF (a good placed DEF) and MUTATE_OUT set

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(MUTATE_DEF)
set block [ord::get_db_block]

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

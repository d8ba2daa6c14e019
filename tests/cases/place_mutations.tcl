# ==============================================================================
# place_mutations.tcl
# Grid database with a moved macro or a cut macro grid
# ==============================================================================

# Usage: router -exit tests/cases/place_mutations.tcl with MUTATE_ODB (a good
# grid database), MUTATE_OUT and MUTATE_MODE set.
# macro: bank B of line buffer 0 moved up into the channel, over bank A.
# supply: the VDD macro grid over bank A of line buffer 3 removed.

read_db $::env(MUTATE_ODB)
set block [ord::get_db_block]

proc bank {block buffer bank} {
    foreach inst [$block getInsts] {
        if {[string match "*gen_buffer*$buffer*u_bank_$bank*" [$inst getName]]} {
            return $inst
        }
    }
    error "mutate: no bank $bank of line buffer $buffer"
}

switch $::env(MUTATE_MODE) {
    macro {
        set moved [bank $block 0 b]
        set above [[bank $block 0 a] getBBox]
        lassign [$moved getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation $x [expr {[$above yMin] - [[$moved getBBox] getDY] / 2}]
        $moved setPlacementStatus LOCKED
        puts "mutate: [$moved getName] moved from y [expr {$y / 1000.0}] to [expr {[[$moved getBBox] yMin] / 1000.0}]"
    }
    supply {
        set box [[bank $block 3 a] getBBox]
        set removed 0
        foreach swire [[$block findNet VDD] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {"Metal5" ni $layers} {
                    continue
                }
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                }
            }
        }
        puts "mutate: $removed VDD shapes removed over [[bank $block 3 a] getName]"
    }
}

write_db $::env(MUTATE_OUT)

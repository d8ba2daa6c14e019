# ==============================================================================
# spare_mutations.tcl
# Placed design without one spare kind in one region
# ==============================================================================

# Usage: openroad -exit tests/cases/spare_mutations.tcl
# with CHECK_LEFS, MUTATE_DEF (a good placed DEF) and MUTATE_OUT set. Every
# spare four-input NOR of the spine's north-east quarter is taken out, with
# its tie left standing.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(MUTATE_DEF)
set block [ord::get_db_block]
set die   [$block getDieArea]

set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_*_nor4_1_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x > ([$die xMin] + [$die xMax]) / 2 && $y > ([$die yMin] + [$die yMax]) / 2} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spare mutation: $removed spare NOR4 removed"
if {$removed == 0} {
    exit 1
}
write_def $::env(MUTATE_OUT)

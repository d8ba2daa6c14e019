# ==============================================================================
# pdn_straight_stacks.tcl
# Grid with its rail stacks made straight
# ==============================================================================

# Usage: openroad -exit tests/cases/pdn_straight_stacks.tcl with CHECK_LEFS,
# CHECK_RULES, MUTATE_DEF (a good grid DEF), MUTATE_OUT and MUTATE_MODE set.
# straight: every stack lands on its rail, as pdngen would build it.
# legal: the straight stacks that meet a reserved track are left out.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(MUTATE_DEF)
source $::env(CHECK_RULES)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set jog    [expr {round($rule_stack_jog * $units)}]
set period [expr {round($rule_reserved_pitch * $units)}]
set first  [expr {round($rule_reserved_first * $units)}]
set layer  [[ord::get_db_tech] findLayer $rule_reserved_layer]
set pad    [expr {round($rule_landing_pad * $units)}]
set reach  [expr {round($rule_reserved_wire_width * $units / 2) + [$layer getSpacing $pad $pad] + $pad / 2}]
set moved  0
set dropped 0

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
                dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        set upper {}
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getTechVia] ne "NULL"} {
                set via [$box getTechVia]
                if {[[$via getTopLayer] getName] in {Metal5 TopMetal1}} {
                    lappend upper $box
                }
            }
        }
        foreach box $upper {
            set via [$box getTechVia]
            lassign [$box getViaXY] x y
            foreach rail [list [expr {$y - $jog}] [expr {$y + $jog}]] {
                if {![dict exists $rails $rail]} {
                    continue
                }
                odb::dbSBox_destroy $box
                set offset [expr {($rail - $first) % $period}]
                set near [expr {min($offset, $period - $offset)}]
                if {$::env(MUTATE_MODE) eq "legal" && $near < $reach} {
                    incr dropped
                } else {
                    odb::dbSBox_create $swire $via $x $rail STRIPE
                    incr moved
                }
                break
            }
        }
    }
}

puts "mutate: $moved upper vias moved onto their rails, $dropped left out"
write_def $::env(MUTATE_OUT)

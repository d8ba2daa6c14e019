# ==============================================================================
# check_padding.tcl
# Every listed master padded by its sites on each side
# ==============================================================================

# Usage: openroad -exit scripts/check_padding.tcl
# with CHECK_DEF, CHECK_LEFS and CHECK_RULES set. Exits 1 on a violation.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_RULES)

set block [ord::get_db_block]
set site  [lindex [[lindex [$block getRows] 0] getSite] 0]
set step  [$site getWidth]
set pad   [expr {$rule_pad_sites * $step}]
set units [$block getDbUnitsPerMicron]

# Cells by row, west to east
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set listed [expr {[lsearch -exact $rule_padded_masters [$master getName]] >= 0}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $listed [$inst getName] [$master getName]]
}

# A listed cell needs its padding free on each side, and a listed neighbour
# needs its own as well, as the legalizer keeps padded outlines apart
set listed_count 0
set violations 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] x1 x2 listed name master
        if {!$listed} {
            continue
        }
        incr listed_count
        foreach side {-1 1} {
            set j [expr {$i + $side}]
            if {$j < 0 || $j >= [llength $cells]} {
                continue
            }
            lassign [lindex $cells $j] other_x1 other_x2 other_listed other_name
            set gap [expr {$side < 0 ? $x1 - $other_x2 : $other_x1 - $x2}]
            set need [expr {$pad * (1 + $other_listed)}]
            if {$gap < $need} {
                incr violations
                if {$violations <= 20} {
                    puts [format "padding: %s (%s) at (%.3f %.3f) is %.2f um from %s, needs %.2f" \
                        $name $master [expr {$x1 / double($units)}] [expr {$y / double($units)}] \
                        [expr {$gap / double($units)}] $other_name [expr {$need / double($units)}]]
                }
            }
        }
    }
}

puts "padding: $listed_count cells of [llength $rule_padded_masters] listed masters checked, $violations violations"
if {$listed_count == 0} {
    puts "padding: FAIL (no listed cell placed)"
    exit 1
}
if {$violations > 0} {
    puts "padding: FAIL"
    exit 1
}
puts "padding: PASS"

# ==============================================================================
# fill_slack.tcl
# Worst slack of the block on the views' parasitics
# ==============================================================================

# Usage: openroad -exit scripts/fill_slack.tcl
# with SLACK_DEF, SLACK_LEFS, SLACK_KIT, SLACK_SDC, SLACK_SPEF, SLACK_MODE,
# SLACK_CORNER and SLACK_OUT set. The block is timed with its own constraints
# of the mode, as sign-off times it, on the SPEF file of the views, which
# holds the metal fill. Writes one line to SLACK_OUT.

set corner $::env(SLACK_CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $corner_names $corner]} {
    puts "slack: SLACK_CORNER is '$corner', not slow, typ or fast FAIL"
    exit 1
}
set name [dict get $corner_names $corner]
set kit  $::env(SLACK_KIT)

if {[catch {
    foreach lef $::env(SLACK_LEFS) {
        read_lef $lef
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $sram_corners $corner].lib
    read_def $::env(SLACK_DEF)

    set ::clock_tree_built 1
    read_sdc $::env(SLACK_SDC)
    read_spef $::env(SLACK_SPEF)

    set slacks {}
    foreach side {max min} {
        set slack [sta::worst_slack_cmd $side]
        if {abs($slack) > 1e6} {
            error "no $side path is timed"
        }
        lappend slacks [format %.4f [expr {$slack * 1e9}]]
    }
} message]} {
    puts "slack: $message FAIL"
    exit 1
}

set handle [open $::env(SLACK_OUT) w]
puts $handle [join [list $::env(SLACK_MODE) $name {*}$slacks] \t]
close $handle
puts "slack: $::env(SLACK_MODE) $name setup [lindex $slacks 0] ns, hold [lindex $slacks 1] ns PASS"

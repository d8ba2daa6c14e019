# ==============================================================================
# grid_connected.tcl
# Supply connectivity of a grid DEF
# ==============================================================================

# Usage: openroad -exit tests/cases/grid_connected.tcl with CHECK_LEFS and
# CHECK_DEF set. Exits 1 when a supply net is in more than one piece.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "grid: FAIL $net: $message"
        exit 1
    }
}
puts "grid: PASS"

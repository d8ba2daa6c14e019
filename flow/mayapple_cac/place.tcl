# ==============================================================================
# place.tcl
# Mayapple-CAC placement, scan stitching and legalization
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_restore pdn
flow_read_constraints
flow_check_macros $fp_macro_halo

# ------------------------------------------------------------------------------
# Sparse logic
# ------------------------------------------------------------------------------

# The window and tap multiplexers are the densest logic and already carry the
# rule padding, so their cells get one more site on each side
set sparse_prefixes [flow_rtl_instances $place_top_rtl $place_sparse_modules]
set sparse [flow_insts_under $sparse_prefixes]
puts "place: [llength $sparse] cells of $place_sparse_modules ($sparse_prefixes) padded for density"
flow_apply_padding $sparse $place_sparse_sites

# ------------------------------------------------------------------------------
# Capture channels
# ------------------------------------------------------------------------------

# Each line buffer's capture gate, bank select, capture flops and bank
# multiplexer stay in the channel between its banks, because the macro read
# leaves little of the period
set captures [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $place_capture_cells [string map {\\ {}} [$inst getName]] -> buffer]} {
        dict lappend captures $buffer $inst
    }
}
set banks [dict create]
foreach inst [flow_insts_of $fp_macro_master] {
    lassign [flow_macro_slot $inst] buffer bank
    dict lappend banks $buffer $inst
}
set halo [flow_dbu $fp_macro_halo]
dict for {buffer insts} $banks {
    if {![dict exists $captures $buffer]} {
        error "place: no cell of line buffer $buffer matches $place_capture_cells"
    }
    set outputs {}
    set x1 {}
    set x2 {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        set box [$inst getBBox]
        lappend x1 [$box xMin]
        lappend x2 [$box xMax]
        if {[$inst getOrient] eq "R0"} {
            set channel_top [expr {[$box yMin] - $halo}]
        } else {
            set channel_bottom [expr {[$box yMax] + $halo}]
        }
    }
    set named [dict get $captures $buffer]
    lassign [flow_cone_behind $outputs $place_capture_depth] flops logic
    set members [lsort -unique [concat $named $flops $logic]]
    set box [list [flow_um [tcl::mathfunc::min {*}$x1]] [flow_um $channel_bottom] \
        [flow_um [tcl::mathfunc::max {*}$x2]] [flow_um $channel_top]]
    flow_region channel_$buffer $box $members
    puts [format "place: line buffer %d, %d capture cells and %d multiplexer cells in channel %s" \
        $buffer [llength $named] [expr {[llength $members] - [llength $named]}] \
        [lmap value $box {format %.1f $value}]]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Target density from the free rows: twice their fill keeps each unit compact
# along the data flow and leaves half the room to repair and the clock tree
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [flow_um [$box dx]] * [flow_um [$box dy]]}]
}
set fill    [expr {[flow_cell_area] / $row_area}]
set density [expr {min($place_density_cap, $place_density_factor * $fill)}]
puts [format "place: rows %.0f um2, filled %.3f, target density %.3f" $row_area $fill $density]

global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

flow_scan_stitch $scan_chains $scan_data $scan_enable [flow_dbu $scan_bin] $scan_first_stages

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Buffers the scan enable, the resets and the other wide nets as trees and
# mends slew and load before the cells are legalized
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Legalization and timing repair
# ------------------------------------------------------------------------------

# Timing-driven placement rebuffers and resizes, so the sparse cells are
# collected again before their padding is applied
flow_legalize [flow_insts_under $sparse_prefixes] $place_sparse_sites

# The capture enable and the reset release fan out to all four channels,
# which lie up to two millimetres apart with macros between them. Their
# buffers are sized again once legal places are known, and legalized once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
flow_legalize [flow_insts_under $sparse_prefixes] $place_sparse_sites

# Scan output gates and repair buffers join the supplies
flow_global_connect $pdn_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_design_area

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Nothing is saved unless every check passes, so that a failed stage leaves
# no database for the next one. reg_wdata[31:27] drive nothing, so they are
# no endpoint and need no exception here.
if {![check_setup -verbose]} {
    error "place: check_setup found untimed or unclocked parts of the design"
}
flow_check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

flow_save place
write_verilog $flow_out/place.v

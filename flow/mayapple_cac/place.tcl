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
set channel_boxes {}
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
    lappend channel_boxes $box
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
# Spare cells
# ------------------------------------------------------------------------------

# Groups stand on the register-weighted grid, clear of the macros, the
# channels and the trunk's columns and spine, fixed, with every input tied
# and every gate output open. The gates and ties are dont_touch. The flop is
# clocked by the pixel clock and left free, because the tree builder stops on
# a dont_touch sink, and it joins a chain like any other scan flop.
set keepouts {}
foreach box $channel_boxes {
    lassign $box x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $spare_keepout}] [expr {$y1 - $spare_keepout}] \
        [expr {$x2 + $spare_keepout}] [expr {$y2 + $spare_keepout}]]
}
foreach inst [flow_insts_of $fp_macro_master] {
    set box [$inst getBBox]
    set margin [expr {$fp_macro_halo + $spare_keepout}]
    lappend keepouts [list [expr {[flow_um [$box xMin]] - $margin}] [expr {[flow_um [$box yMin]] - $margin}] \
        [expr {[flow_um [$box xMax]] + $margin}] [expr {[flow_um [$box yMax]] + $margin}]]
}
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [$master getName] eq $clock_gate_master} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![flow_spare_inside [flow_um $x] [flow_um $y] $keepouts]} {
        lappend registers $inst
    }
}
set weights [dict create]
foreach prefix [flow_rtl_instances $place_top_rtl $spare_weighted] {
    dict set weights $prefix $spare_weight
}
set geometry [flow_trunk_geometry]
set core [[ord::get_db_block] getCoreArea]
set pitch_x [expr {[flow_um [$core dx]] / $spare_columns}]
set pitch_y [expr {([dict get $geometry band_high] - [dict get $geometry band_low]) / $spare_band_rows}]
set points [flow_spare_points $registers $pitch_x $pitch_y [dict get $geometry band_low] $weights $spare_per_group \
    $keepouts [dict get $geometry columns] [list [dict get $geometry y_spine]] $spare_trunk_clearance \
    $spare_keepout $spare_separation]

set clock_net  [[[ord::get_db_block] findBTerm $clock_port] getNet]
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
set spares {}
set index 0
foreach point $points {
    lassign $point x y
    lappend spares {*}[flow_spare_group [format %s_%02d $spare_prefix $index] $x $y $spare_gates $spare_flop \
        $spare_tie_low $spare_tie_high $spare_tie_fanout $spare_row_width $clock_net $enable_net]
    incr index
}
set kinds [dict create]
set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set spare_area [expr {$spare_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
}
puts [format "place: %d spare groups, %d cells, %.1f um2, %.0f by %.0f um grid over %d registers" \
    [llength $points] [llength $spares] $spare_area $pitch_x $pitch_y [llength $registers]]
dict for {kind count} $kinds {
    puts [format "place: spare %-18s %4d" $kind $count]
}
set_dont_touch [get_cells [lmap inst $spares {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]]
set spare_sites [dict create]
foreach inst $spares {
    dict set spare_sites [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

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

# Repair and legalization move and merge tie cells elsewhere, so every spare
# must still stand where it was put and keep its own ties
set faults {}
dict for {name site} $spare_sites {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name removed"
        continue
    }
    if {[concat [$inst getLocation] [$inst getOrient]] ne $site} {
        lappend faults "$name moved"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {CLK SCD SCE}} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || ![string match ${spare_prefix}_*_tie_* [[$iterm getNet] getName]]} {
            lappend faults "$name/[$mterm getName] untied"
        }
    }
}
if {[llength $faults]} {
    error "place: [llength $faults] spare faults, such as [lrange $faults 0 4]"
}

flow_save place
write_verilog $flow_out/place.v

# ==============================================================================
# floorplan.tcl
# Mayapple-CAC outline, macros and pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_read_libraries
flow_read_netlist

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Flops are swapped before the outline is sized, so that the core follows the
# scan-inserted netlist, and before the grid, after which the swap is unsafe
flow_scan_swap $scan_data $scan_enable $scan_enable_port

# ------------------------------------------------------------------------------
# Instantiated kit cells
# ------------------------------------------------------------------------------

# The reset bypass multiplexers keep their cell, so that no repair rebuilds
# one from gates that could glitch a reset. The clock gates stay free, since
# the clock stage moves their clock pins, which odb refuses on a kept cell.
foreach name $fp_kept_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $name"
    }
    $inst setDoNotTouch 1
}
puts "floorplan: [llength $fp_kept_cells] instantiated cells kept as they are"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set macros [flow_insts_of $fp_macro_master]
if {[llength $macros] != 2 * $fp_buffers} {
    error "floorplan: [llength $macros] instances of $fp_macro_master, expected [expr {2 * $fp_buffers}]"
}
set master       [[lindex $macros 0] getMaster]
set macro_width  [flow_um [$master getWidth]]
set macro_height [flow_um [$master getHeight]]
set macro_area   [expr {[llength $macros] * $macro_width * $macro_height}]
set cell_area    [flow_cell_area]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $fp_site]
    if {$site ne "NULL"} {
        break
    }
}
set site_width   [flow_um [$site getWidth]]
set row_height   [flow_um [$site getHeight]]

if {[llength $fp_core_size] == 2} {
    lassign $fp_core_size core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $fp_utilization}]
    set core_height [expr {sqrt($core_area / $fp_aspect)}]
    set core_width  [expr {$fp_aspect * $core_height}]
}
set rows        [expr {int(round($core_height / $row_height))}]
set sites       [expr {int(round($core_width / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

# The core origin sits on the site grid in x, and in y at the residue that
# puts the four rail phases symmetrically about the reserved-track midpoints
set core_x [expr {ceil($fp_core_margin / $site_width) * $site_width}]
set core_y [expr {floor($fp_core_margin / $rule_reserved_pitch) * $rule_reserved_pitch + $rule_core_y_residue}]
if {$core_y < $fp_core_margin} {
    set core_y [expr {$core_y + $rule_reserved_pitch}]
}
set die_width  [expr {$core_x + $core_width + $core_x}]
set die_height [expr {$core_y + $core_height + $core_y}]

set pair_height [expr {2 * $macro_height + $fp_channel}]
set column      [expr {($core_width - 2 * $macro_width - $fp_pair_gap) / 2}]
set spine       [expr {$core_height - 2 * $pair_height}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f" $cell_area $macro_area \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
    $core_width $core_height $core_x $core_y $die_width $die_height]
puts [format "floorplan: end columns %.1f um, spine %.1f um" $column $spine]
if {$column < 0 || $spine < 0} {
    error "floorplan: the line-buffer pairs do not fit in the core"
}

initialize_floorplan -site $fp_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
flow_make_rows $fp_site $core_x $core_y $rows $sites

flow_make_tracks {Metal1 Metal2 Metal3 Metal4 Metal5} $core_y
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
# Line-buffer macros
# ------------------------------------------------------------------------------

# Bank A stands in R0 with its pins down, bank B below it in MX with its pins
# up. The channel between them spans whole rows, so that its cells sit on
# full rows, and the pair's outer edge lies on the core edge.
set channel_rows [expr {int(round($fp_channel / $row_height))}]
set channel      [expr {$channel_rows * $row_height}]
set core_top     [expr {$core_y + $core_height}]

set south_b [expr {$core_y}]
set south_channel [expr {$core_y + ceil($macro_height / $row_height) * $row_height}]
set south_a [expr {$south_channel + $channel}]

set north_a [expr {$core_y + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set north_channel [expr {$north_a - $channel}]
set north_b [expr {$north_channel - $macro_height}]

set pair_x [list \
    [expr {$core_x + round($column / $site_width) * $site_width}] \
    [expr {$core_x + round(($column + $macro_width + $fp_pair_gap) / $site_width) * $site_width}]]

foreach inst $macros {
    lassign [flow_macro_slot $inst] buffer bank
    set south [expr {[lsearch $fp_south_buffers $buffer] >= 0}]
    set band  [expr {$south ? $fp_south_buffers : $fp_north_buffers}]
    set x     [lindex $pair_x [lsearch $band $buffer]]
    if {$south} {
        set y [expr {$bank eq "a" ? $south_a : $south_b}]
    } else {
        set y [expr {$bank eq "a" ? $north_a : $north_b}]
    }
    flow_place_macro $inst $x $y [expr {$bank eq "a" ? "R0" : "MX"}]
}

# Rows are cut under the macros and their halo
cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

flow_place_pin_order $pin_order_file

flow_save floorplan

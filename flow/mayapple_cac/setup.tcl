# ==============================================================================
# setup.tcl
# Mayapple-CAC settings by stage
# ==============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

set flow_top      mayapple_cac
set flow_out      [flow_env FLOW_OUT     $flow_root/build/flow]
set flow_netlist  [flow_env FLOW_NETLIST $flow_root/build/synth/mayapple_cac.v]
set flow_sdc      [flow_env FLOW_SDC     $flow_root/constraints/mayapple_cac_func.sdc]
set flow_rules    [flow_env FLOW_RULES   $flow_root/build/rules/rules.tcl]
set flow_threads  [flow_env FLOW_THREADS 8]
set flow_c_scale  [flow_env FLOW_C_SCALE ""]

# Sign-off reads the flow platform's copies of the kit's LEF, whose top via
# rules have other names, so the layout reads the same copies and its DEF
# stays readable there. The rules are still derived from the kit's own LEF.
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set flow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set flow_rc       $platform/setRC.tcl
set flow_rcx      $platform/rcx_patterns.rules

# Corners and modes of the stages after the clock tree
set flow_corner_libs [dict create \
    slow $flow_libs \
    fast [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]
set flow_mode_sdcs [dict create \
    func  $flow_sdc \
    shift [flow_env FLOW_SHIFT_SDC $flow_root/constraints/mayapple_cac_shift.sdc]]

source $flow_rules
foreach part {setup floorplan pdn place spares scan clock strips fill eco} {
    source $flow_root/flow/lib/$part.tcl
}
source [flow_env FLOW_HOOKS $flow_root/tools/pnr_hooks.tcl]
set_thread_count $flow_threads

# Metal1 carries the rails and cell pins, so signal routing starts on Metal2
set flow_signal_layers [list Metal2 [lindex $rule_signal_layers 1]]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set fp_utilization    0.52
set fp_aspect         1.3
set fp_site           CoreSite
set fp_core_margin    10.0

# Reset bypass multiplexers of both reset synchronizers
set fp_kept_cells     {u_pix_reset.u_bypass u_reg_reset.u_bypass}

# Core outline {width height} frozen at RTL freeze, from run R1; empty derives it
set fp_core_size      {2228.16 1712.34}

set fp_macro_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set fp_buffers        4
set fp_channel        60.0
set fp_pair_gap       100.0
set fp_macro_halo     4.0

# Line buffers by band, west to east
set fp_south_buffers  {2 3}
set fp_north_buffers  {0 1}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_order_file    [flow_env FLOW_PIN_ORDER $flow_root/constraints/mayapple_cac.pins]

# Bounds of the floorplan check: layers, pix_clk inset from the core corner,
# register stretch from the core's west edge and the placed pins' tolerance
set pin_hor_layer     Metal3
set pin_ver_layer     Metal2
set pin_clock_inset   6.0
set pin_reg_span      {12.0 200.0}
set pin_tolerance     0.005

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The macros' array supply joins VDD
set pdn_supply_pins {
    {VDD {^VDD$}      power}
    {VDD {^VDD!$}     {}}
    {VDD {^VDDARRAY!$} {}}
    {VSS {^VSS$}      ground}
    {VSS {^VSS!$}     {}}
}
set pdn_top_width     8.0
set pdn_top_pitch     40.0
set pdn_top_offset    10.0
set pdn_stack_columns 2
set pdn_stack_pitch   1.44
set pdn_macro_width   $rule_grid_stripe_max_width
set pdn_macro_periods 16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_top_rtl         $flow_root/rtl/mayapple_cac.sv
set place_sparse_modules  {cac_window cac_resample}
set place_sparse_sites    1
set place_capture_depth   2
set place_capture_cells   {^u_linebuf\.gen_capture\[(\d+)\]\.}
set place_density_factor  2.0
set place_density_cap     0.70
set place_setup_margin    0.0

# Spare cells, in groups on a grid of 12 columns over the core and 4 rows
# over the logic band, one group for every 150 registers of a grid cell or
# part of it. Registers of the register file, its front end and the timing
# generator count twice, since a late fix most often lands in control logic.
# The diodes serve a metal-only change whose new wires break an antenna rule.
set spare_prefix          spare
set spare_gates {
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
    sg13g2_and2_1    1
    sg13g2_or2_1     1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_nand4_1   1
    sg13g2_nor4_1    1
    sg13g2_buf_4     1
    sg13g2_antennanp 2
}
set spare_flop            sg13g2_sdfrbpq_1
set spare_tie_low         sg13g2_tielo
set spare_tie_high        sg13g2_tiehi
set spare_tie_fanout      8
set spare_columns         12
set spare_band_rows       4
set spare_per_group       150
set spare_weighted        {cac_regs cac_regif cac_timing}
set spare_weight          2
set spare_keepout         20.0
set spare_trunk_clearance 40.0
set spare_row_width       20.0
set spare_separation      {45.0 15.0}
set spare_reach           150.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_data         SCD
set scan_enable       SCE
set scan_enable_port  scan_en
set scan_mode_port    scan_mode
set scan_out_gate     sg13g2_and2_1
set scan_bin          60.0

# First stage of every cac_sync and cac_reset_sync, each stitched right ahead
# of its second stage
set scan_first_stages {
    u_regif.u_request_sync.meta*
    u_regif.u_ack_sync.meta*
    u_regif.u_pix_reset_sync.meta*
    u_pix_reset.meta*
    u_reg_reset.meta*
}

# Chains by clock: chain indices, port name formats, mode port, output gate
set scan_chains [dict create \
    pix_clk [list {0 1 2 3 4 5 6} {scan_in[%d]} {scan_out[%d]} $scan_mode_port $scan_out_gate] \
    reg_clk [list {7}             {scan_in[%d]} {scan_out[%d]} $scan_mode_port $scan_out_gate]]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# A trunk run of one spacing on Metal5 adds some 20 ps to a buffer's 100 ps
set clock_port          pix_clk
set clock_trunk_buffer  sg13g2_buf_16
set clock_trunk_spacing 500.0
set clock_entry_inset   5.0
set clock_gate_master   sg13g2_slgcp_1
set clock_gate_buffer   sg13g2_buf_16

# Liberty's fanout limit of 8 binds the leaves
set clock_cluster_size  8
set clock_capture_gate  {u_linebuf.gen_capture\[%d\].u_capture_gate.u_cell}
set clock_tree_skew     0.2

# Left to choose, the tree builder put size-2 and size-4 buffers into the tap
# trees, whose delay the fill and the slow corner's wires then stretched most
set clock_tree_buffers  {sg13g2_buf_8 sg13g2_buf_16}

set clock_pad_buffer    sg13g2_buf_8
set clock_pad_tolerance 0.01
set clock_pad_limit     12
set clock_max_fanout    8
set clock_split_buffer  sg13g2_buf_8

# Leaf pads: a group gets as many pads as fit whole between it and the
# latest group, at a pad's largest delay, so that no pad overshoots
set clock_leaf_pad_buffer sg13g2_buf_8
set clock_leaf_round      1.0
set clock_leaf_limit      4
set clock_leaf_rounds     2

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set repair_setup_margin 0.0
set repair_hold_margin  0.1

# Fill and the Metal5 strips add capacitance after the last electrical
# repair, on the global routes, so that repair keeps a margin (percent) below
# the Liberty limits. At 20% an inverter driving 900 um to two memories
# reached 302 fF against 300 at sign-off.
set repair_slew_margin  20
set repair_cap_margin   30
set repair_port_buffer  sg13g2_buf_4

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Capacity kept back by layer at global route for pin access and the detailed
# router. The capture data of both channels of a band leave through the
# middle gap, whose part-blocked gcells at the macro corners overflowed with
# more than 0.3 kept back on Metal2.
set route_adjustments {
    Metal2 0.30
    Metal3 0.50
    Metal4 0.10
    Metal5 0.15
}
set route_top_layer    [lindex $rule_signal_layers 1]
set route_diode        sg13g2_antennanp
set route_antenna_margin 30

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers, then decap cells in place of the larger ones, each with the
# filler that makes up its width
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_decaps {
    sg13g2_fill_8 {sg13g2_decap_8 sg13g2_fill_1}
    sg13g2_fill_4 {sg13g2_decap_4 {}}
}

# Metal fill by layer, in um: shapes tried in turn (width height), space
# between fill shapes, space to other metal, and the kit's rules that the
# values meet. Metal5 is left out, because no fill fits between two reserved
# tracks: 1.68 less a 0.2 chip wire and twice the 0.42 of MFil.c leaves
# 0.64, under the 1.0 of MFil.a1. TopMetal2 is the chip's.
set fill_metal {
    Metal1     {{5.0 2.0} {2.0 1.0} {1.0 1.0}}  0.60  0.42  {MFil.a1 MFil.a2 MFil.b MFil.c}
    Metal2     {{5.0 2.0} {2.0 1.0} {1.0 1.0}}  0.60  0.60  {MFil.a1 MFil.a2 MFil.b MFil.c}
    Metal3     {{5.0 2.0} {2.0 1.0} {1.0 1.0}}  0.60  0.60  {MFil.a1 MFil.a2 MFil.b MFil.c}
    Metal4     {{5.0 2.0} {2.0 1.0} {1.0 1.0}}  0.60  0.60  {MFil.a1 MFil.a2 MFil.b MFil.c}
    TopMetal1  {{10.0 5.0} {5.0 5.0}}           5.00  3.00  {TM1Fil.a TM1Fil.a1 TM1Fil.b TM1Fil.c}
}

# Metal5 takes no fill, so the supplies get strips in the free stretches
# between reserved tracks instead, tied to the TopMetal1 stripes. The space
# covers the layer's 0.24 um for wide metal and the extra half width of a
# clock wire's non-default rule.
set strip_nets  {VDD VSS}
set strip_space 0.40
set strip_inset 0.50

# Strips stand clear of the clock wires on Metal4, so that the tree keeps
# the delay that it was balanced with.
set strip_clock_layer Metal4
set strip_clock_space 1.00

# Fill is kept off the memories and their halo, so that nothing is added
# inside the kit's memory layout, whose Metal2 to Metal4 the abstract gives
# only as obstructions
set fill_macro_halo 1.0

# Leaf balance at the clock check's view
set route_balance_rounds 3

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The changed nets route on Metal2 and Metal3, so that Metal4, Metal5 and
# TopMetal1 with their vias stay as they are, and the fill of Metal1 to
# Metal3 is drawn again around them. Nets with lower wires alone within the
# margin of a changed cell may be routed again, and a new wire that breaks
# an antenna rule gets a spare diode.
set eco_layers         {Metal2 Metal3}
set eco_held_layers    {Metal4 Metal5 TopMetal1}
set eco_fill_layers    {Metal1 Metal2 Metal3}
set eco_release_margin 2.0
set eco_diode          sg13g2_antennanp
set eco_antenna_rounds 2

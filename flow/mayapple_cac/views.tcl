# ==============================================================================
# views.tcl
# Mayapple-CAC hand-off views from the final database
# ==============================================================================

# One session writes the views of one part, named by VIEWS_PART:
#   common  the LEF abstract and the netlists
#   model   the Liberty timing model of one mode (VIEWS_MODE) at one corner
#           (VIEWS_CORNER), and the mean clock arrival at its registers
# A session with several corners loaded gives the fast model the slow
# corner's clock-to-output delays and hides hold misses at the top, so each
# model has a session of its own. The model reads its mode's constraints
# without their set_driving_cell lines (VIEWS_MODEL_SDC), because the model
# would otherwise count the clock port's driver into every arc.

source [file join [file dirname [info script]] setup.tcl]

set views_out  [flow_env VIEWS_OUT $flow_root/build/views]
set views_part [flow_env VIEWS_PART common]
file mkdir $views_out

# The kit's Liberty of each corner, standard cells then the SRAM. The SRAM has
# no view at -40 C, so the fast corner takes its -55 C view.
set views_corner_libs [dict create \
    slow [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
    typ [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib] \
    fast [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]
set views_corner_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

# Reads the constraints as a stage does: a warning means that a line matched
# nothing, and fails the session
proc views_read_sdc {sdc args} {
    utl::teeStringBegin
    read_sdc {*}$args $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $messages]
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-(3373|1556)\]}]
    if {[llength $warnings]} {
        error "views: [llength $warnings] warnings in $sdc, such as [lindex $warnings 0]"
    }
}

set ::clock_tree_built 1

if {$views_part eq "common"} {
    # --------------------------------------------------------------------------
    # Layout and netlists
    # --------------------------------------------------------------------------

    foreach lib [dict get $views_corner_libs slow] {
        read_liberty $lib
    }
    read_db $flow_out/final.odb

    write_abstract_lef -bloat_occupied_layers $views_out/$flow_top.lef
    write_verilog $views_out/$flow_top.v
    write_verilog -include_pwr_gnd $views_out/${flow_top}_pg.v
    puts "views: common views written to $views_out"
} elseif {$views_part eq "model"} {
    # --------------------------------------------------------------------------
    # Timing model of one mode at one corner
    # --------------------------------------------------------------------------

    set corner [flow_env VIEWS_CORNER slow]
    set mode   [flow_env VIEWS_MODE func]
    if {![dict exists $views_corner_libs $corner]} {
        error "views: VIEWS_CORNER is '$corner', not slow, typ or fast"
    }
    if {![dict exists $flow_mode_sdcs $mode]} {
        error "views: VIEWS_MODE is '$mode', not one of [dict keys $flow_mode_sdcs]"
    }
    set name [dict get $views_corner_names $corner]

    foreach lib [dict get $views_corner_libs $corner] {
        read_liberty $lib
    }
    read_db $flow_out/final.odb

    # The corner's own parasitics with the fill, scaled as sign-off scales
    # them. They are read again after the constraints, because a load set
    # after the first reading is not seen until then.
    set spef $views_out/${flow_top}_$name.spef
    if {![file exists $spef]} {
        error "views: $spef is missing, extract the corners first"
    }
    read_spef $spef
    views_read_sdc [flow_env VIEWS_MODEL_SDC $views_out/model_$mode.sdc]
    read_spef $spef

    write_timing_model -library_name ${flow_top}_${mode}_$name $views_out/${flow_top}_${mode}_$name.lib
    report_worst_slack -max
    report_worst_slack -min

    # Mean arrival at the registers after an ideal edge at each clock pin,
    # for the hand-off constraints
    set handle [open $views_out/latency_${mode}_$corner.txt w]
    foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
        puts $handle [format "%s %.3f" $clock [mean_clock_arrival $clock]]
    }
    close $handle
    puts "views: timing model of $mode at $name written to $views_out"
} else {
    error "views: VIEWS_PART is '$views_part', not common or model"
}

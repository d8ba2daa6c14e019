# ==============================================================================
# check_models.tcl
# Timing model of one mode and corner against the routed block
# ==============================================================================

# Usage: openroad -exit scripts/check_models.tcl
# with CHECK_DEF, CHECK_LEFS, CHECK_KIT, CHECK_VIEWS, CHECK_MODE and
# CHECK_CORNER set; CHECK_MODEL names another model file, CHECK_OUT another
# folder for the figures. Exits 1 when a figure is out of tolerance or
# cannot be measured.

# The tolerance is 10 ps. The block and its model are timed in two sessions
# that read the same netlist, wires, derates and hand-off constraints, and
# the model's tables hold the block's arcs at their first slew, so only
# rounding (1 ps in the Liberty file) and the model writer's own delay
# calculation stand between them. The error that the check is for is far
# larger: a slow model on nominal wires was 0.22 ns kind at vout_data[1].
set tolerance_ns 0.010

# The resets' bound ignores clock latency, while a model folds the capture
# clock's latency into its checks. The model reads their setup later by that
# latency (0.33 ns at the slow corner through the register port's reset
# synchronizer), so their setup is printed and not compared.
set waived_setup {pix_rst_n reg_rst_n}

# The model is written by the router's timer, which reads the scan-out gate
# (a nand2 into an inv_8 loaded with 0.25 pF) of chains 0 to 6 up to 62 ps
# faster than sign-off's timer does, at the slow corner. Their setup in shift
# mode, with 27 ns of slack, is held to 75 ps.
set wider_tolerances {
    shift,setup,scan_out* 0.075
}

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views  $::env(CHECK_VIEWS)
set part   [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "block"}]
set out    [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$views/check"}]
set top    mayapple_cac
file mkdir $out

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
    puts "models: CHECK_CORNER is '$corner', not slow, typ or fast FAIL"
    exit 1
}
set name  [dict get $corner_names $corner]
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$views/${top}_${mode}_$name.lib"}]
set sdc   $views/${top}_$mode.sdc
set figures $out/${part}_${mode}_$corner.tsv

# The SRAM has no view at -40 C, so the fast corner takes its -55 C view
set kit $::env(CHECK_KIT)
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set block_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]

# Any warning while the constraints are read means a line matched nothing.
# The constraints find the corner from the libraries loaded.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings in $file, such as [lindex $warnings 0]"
    }
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Worst slack of the paths from an input or to an output, or "none"
proc port_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [ns $worst]}]
}

proc port_figures {handle} {
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                      [get_ports *]] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set label [get_full_name $port]
        puts $handle "setup\t$label\t[port_slack $port max]"
        puts $handle "hold\t$label\t[port_slack $port min]"
    }
}

if {[catch {
    if {$part eq "block"} {
        # ----------------------------------------------------------------------
        # Routed block
        # ----------------------------------------------------------------------

        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        foreach lib $block_libs {
            read_liberty $lib
        }
        read_def $::env(CHECK_DEF)
        read_constraints $sdc
        read_spef $views/${top}_$name.spef

        set handle [open $figures w]
        port_figures $handle

        # Mean register arrival as sign-off takes it, midway between early
        # and late, over the rising-edge flops that clock nothing
        foreach clock [lmap one [all_clocks] { get_name $one }] {
            set arrivals {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set inst [$pin instance]
                if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                    continue
                }
                set early [get_property $pin arrival_min_rise]
                set late  [get_property $pin arrival_max_rise]
                lappend arrivals [expr {($early + $late) / 2.0}]
            }
            if {![llength $arrivals]} {
                error "no register of $clock has a clock arrival"
            }
            puts $handle [format "mean_latency\t%s\t%.4f" $clock \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        }

        # Earliest and latest arrival at every register and macro, without
        # derates, which the model's clock tree paths leave out
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        foreach clock [lmap one [all_clocks] { get_name $one }] {
            set early {}
            set late  {}
            foreach pin [all_registers -rise_clock $clock -clock_pins] {
                lappend early [get_property $pin arrival_min_rise]
                lappend late  [get_property $pin arrival_max_rise]
            }
            puts $handle [format "min_latency\t%s\t%.4f" $clock [tcl::mathfunc::min {*}$early]]
            puts $handle [format "max_latency\t%s\t%.4f" $clock [tcl::mathfunc::max {*}$late]]
        }
        close $handle

        # One-instance netlist of the model, with the block's ports
        set buses {}
        set ports {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [string tolower [$bterm getIoType]]
            if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
                dict lappend buses $bus $bit
                dict set ports $bus $direction
            } else {
                dict set ports [$bterm getName] $direction
            }
        }
        set wrapper $out/${top}_wrapper.v
        set handle [open $wrapper w]
        puts $handle "module ${top}_wrapper ([join [dict keys $ports] {, }]);"
        dict for {port direction} $ports {
            if {[dict exists $buses $port]} {
                set bits [dict get $buses $port]
                puts $handle "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $port;"
            } else {
                puts $handle "  $direction $port;"
            }
        }
        puts $handle "  $top u_block ([join [lmap port [dict keys $ports] { string cat . $port ( $port ) }] {, }]);"
        puts $handle "endmodule"
        close $handle

        # The model in a session of its own
        set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
        set ::env(CHECK_PART) model
        if {[catch {exec $openroad -no_splash -exit [info script] >$out/model_${mode}_$corner.log 2>@1}]} {
            error "the model's session failed, see $out/model_${mode}_$corner.log"
        }
        unset ::env(CHECK_PART)
    } elseif {$part eq "model"} {
        # ----------------------------------------------------------------------
        # Model
        # ----------------------------------------------------------------------

        if {![file exists $model]} {
            error "$model is missing"
        }
        # The technology and the block's abstract, which the netlist's
        # instance needs
        read_lef [lindex $::env(CHECK_LEFS) 0]
        read_lef $views/$top.lef
        read_liberty $model
        read_verilog $out/${top}_wrapper.v
        link_design ${top}_wrapper
        read_constraints $sdc

        set handle [open $figures w]
        port_figures $handle

        # Clock tree paths at the first slew of their tables
        set text [read [set library [open $model]]]
        close $library
        foreach clock [lmap one [all_clocks] { get_name $one }] {
            foreach side {min max} {
                set pattern [format {pin\("%s"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"} \
                                 $clock $side]
                if {![regexp $pattern $text -> value]} {
                    error "no ${side}_clock_tree_path of $clock in $model"
                }
                puts $handle [format "${side}_latency\t%s\t%.4f" $clock [lindex [split $value ,] 0]]
            }
            if {$::mayapple_cac_corner ne $corner} {
                error "the constraints took the corner $::mayapple_cac_corner for $corner"
            }
            puts $handle [format "mean_latency\t%s\t%.4f" $clock $::mayapple_cac_latency($clock)]
        }
        close $handle
        exit 0
    } else {
        error "CHECK_PART is '$part', not block or model"
    }
} message]} {
    puts "models: $mode $corner could not be checked: $message FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc load_figures {file} {
    set found {}
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] kind item value
        dict set found [list $kind $item] $value
    }
    close $handle
    return $found
}

set block_figures [load_figures $figures]
set model_figures [load_figures $out/model_${mode}_$corner.tsv]
if {[dict size $block_figures] != [dict size $model_figures]} {
    puts "models: $mode $corner: [dict size $block_figures] figures of the block, [dict size $model_figures] of the model FAIL"
    exit 1
}

set failures 0
set worst {}
dict for {key block_value} $block_figures {
    lassign $key kind item
    if {![dict exists $model_figures $key]} {
        puts "models: $mode $corner: $kind of $item missing in the model FAIL"
        incr failures
        continue
    }
    set model_value [dict get $model_figures $key]
    if {$block_value eq "none" || $model_value eq "none"} {
        if {$block_value ne $model_value} {
            puts "models: $mode $corner: $kind of $item is $block_value in the block, $model_value in the model FAIL"
            incr failures
        }
        continue
    }
    set difference [expr {$model_value - $block_value}]
    if {$kind eq "setup" && $item in $waived_setup} {
        puts [format "models: %s %s: setup of %s waived, %.4f ns in the block, %.4f in the model" \
                  $mode $corner $item $block_value $model_value]
        continue
    }
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $item $block_value $model_value]
    }
    set allowed $tolerance_ns
    foreach {pattern wider} $wider_tolerances {
        if {[string match $pattern $mode,$kind,$item]} {
            set allowed $wider
        }
    }
    if {abs($difference) > $allowed} {
        puts [format "models: %s %s: %s of %s is %.4f ns in the block, %.4f in the model FAIL" \
                  $mode $corner $kind $item $block_value $model_value]
        incr failures
    }
}

foreach kind {setup hold min_latency max_latency mean_latency} {
    if {![dict exists $worst $kind]} {
        puts "models: $mode $corner: $kind none timed"
        continue
    }
    lassign [dict get $worst $kind] difference item block_value model_value
    puts [format "models: %s %s: %-12s worst %+.4f ns at %s (block %.4f, model %.4f)" \
              $mode $corner $kind $difference $item $block_value $model_value]
}
set timed [llength [lsearch -all -not -exact [dict values $block_figures] none]]
if {$timed == 0} {
    puts "models: $mode $corner: no figure was timed FAIL"
    exit 1
}
if {$failures} {
    puts "models: $mode $corner: $failures of [dict size $block_figures] figures off by more than $tolerance_ns ns FAIL"
    exit 1
}
puts "models: $mode $corner: $timed figures timed, [dict size $block_figures] compared, all within tolerance PASS"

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
# that read the same netlist, wires, derates and hand-off constraints, so
# only rounding (1 ps in the Liberty file) and the model writer's own delay
# calculation stand between them. The error that the check is for is far
# larger: a slow model on nominal wires was 0.22 ns kind at vout_data[1].
set tolerance_ns 0.010

# Both sessions are timed at each corner of the range that the top may
# present. Every input, the clock ports included, is timed at a transition of
# 0 and at the max_transition of its pin in the model, which is also the last
# slew of its tables. Every output is timed at a load of 0 and at
# CHECK_LOAD_END: a load in pF, the block's stated maximum output load, or
# max_capacitance for that of its pin in the model, or constraint for the
# loads of the constraints.
set load_end [expr {[info exists ::env(CHECK_LOAD_END)] ? $::env(CHECK_LOAD_END) : "max_capacitance"}]
set points {
    min_slew,min_load
    max_slew,min_load
    min_slew,max_load
    max_slew,max_load
}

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

# The earliest budget of these inputs is 0, so their earliest arrival in the
# model's session is the mean latency that the hand-off constraints carry
set latency_ports {pix_clk vin_valid reg_clk reg_req}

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
if {$load_end ni {constraint max_capacitance} && !([string is double -strict $load_end] && $load_end > 0)} {
    puts "models: CHECK_LOAD_END is '$load_end', not a load in pF, constraint or max_capacitance FAIL"
    exit 1
}
set name  [dict get $corner_names $corner]
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$views/${top}_${mode}_$name.lib"}]
set sdc   $views/${top}_block_${mode}_$name.sdc
set figures $out/${part}_${mode}_$corner.tsv

# The SRAM has no view at -40 C, so the fast corner takes its -55 C view
set kit $::env(CHECK_KIT)
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set block_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]

# Any warning while the constraints are read means a line matched nothing
proc read_constraints {file} {
    if {![file exists $file]} {
        error "$file is missing"
    }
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

# ------------------------------------------------------------------------------
# Model file
# ------------------------------------------------------------------------------

if {![file exists $model]} {
    puts "models: $mode $corner could not be checked: $model is missing FAIL"
    exit 1
}
set handle [open $model]
set model_text [read $handle]
close $handle

# Each pin's group of the model, by name
set pin_groups {}
set pin_starts [regexp -all -indices -inline {\n    pin\("[^"]+"\) \{} $model_text]
lappend pin_starts [list [string length $model_text] 0]
for {set i 0} {$i < [llength $pin_starts] - 1} {incr i} {
    set from [lindex $pin_starts $i 0]
    set to   [lindex $pin_starts [expr {$i + 1}] 0]
    set group [string range $model_text $from $to]
    regexp {pin\("([^"]+)"\)} $group -> pin
    dict set pin_groups $pin $group
}

# A model must not let the top load an output beyond the load that it is
# checked at, so every output's max_capacitance is held to that load
if {$part eq "block" && [string is double -strict $load_end]} {
    set outputs 0
    set over 0
    dict for {pin group} $pin_groups {
        if {![regexp {direction : (\w+);} $group -> direction] || $direction ne "output"} {
            continue
        }
        incr outputs
        if {![regexp {max_capacitance : ([0-9.eE+-]+);} $group -> limit]} {
            puts "models: $mode $corner: output $pin has no max_capacitance FAIL"
            incr over
        } elseif {$limit > $load_end + 1e-6} {
            puts "models: $mode $corner: output $pin allows $limit pF, above the $load_end pF checked FAIL"
            incr over
        }
    }
    if {$outputs == 0 || $over > 0} {
        puts "models: $mode $corner: $over of $outputs outputs allow more load than is checked FAIL"
        exit 1
    }
    puts "models: $mode $corner: max_capacitance of all $outputs outputs within the $load_end pF checked"
}

# Transition or load of a port at the low or high end of its range
proc port_limit {port end} {
    global pin_groups
    if {![dict exists $pin_groups $port]} {
        error "no pin $port in the model"
    }
    set group [dict get $pin_groups $port]
    if {![regexp {direction : (\w+);} $group -> direction]} {
        error "pin $port of the model has no direction"
    }
    if {$end eq "min"} {
        return 0
    }
    if {$direction eq "output" && [string is double -strict $::load_end]} {
        return $::load_end
    }
    if {$direction eq "output" && $::load_end eq "constraint"} {
        if {![dict exists $::constraint_loads $port]} {
            error "the constraints set no load on $port"
        }
        return [dict get $::constraint_loads $port]
    }
    set attribute [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}]
    if {![regexp "$attribute : (\[0-9.eE+-\]+);" $group -> limit]} {
        error "pin $port of the model has no $attribute"
    }
    return $limit
}

# Load of each output as the constraints set it, the last line winning
proc constraint_loads {file} {
    set loads {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_load\s+(\S+)\s+\[get_ports\s+(.+)\]$} $line -> load patterns]} {
            foreach port [get_ports [lindex $patterns 0]] {
                dict set loads [get_full_name $port] $load
            }
        }
    }
    close $handle
    return $loads
}

# Input transition and output load of every port at one corner of the range.
# The timer sees a new load on a port of a net with parasitics only once the
# parasitics are read again, so the block's SPEF file is read after each
# change of load.
set applied_load ""
proc apply_point {point} {
    lassign [split $point ,] slew load
    set slew [lindex [split $slew _] 0]
    set load [lindex [split $load _] 0]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        switch [get_property $port direction] {
            input  { set_input_transition [port_limit $name $slew] $port }
            output { set_load [port_limit $name $load] $port }
        }
    }
    if {$::part eq "block" && $load ne $::applied_load} {
        read_spef $::spef
    }
    set ::applied_load $load
}

# Clock tree path of the model at a slew of its clock pin, by its table
proc tree_path {clock side slew} {
    global pin_groups model_text
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $side]
    if {![regexp $pattern [dict get $pin_groups $clock] -> template values]} {
        error "no ${side}_clock_tree_path of $clock in the model"
    }
    set template_pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template]
    if {![regexp $template_pattern $model_text -> index]} {
        error "no index of the model's template $template"
    }
    set index  [split $index ,]
    set values [split $values ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "the ${side}_clock_tree_path table of $clock does not match its index"
    }
    # The model prints max_transition to five decimals and its index to six,
    # so the two ends can differ by rounding alone
    set tolerance 1e-5
    if {$slew < [lindex $index 0] - $tolerance || $slew > [lindex $index end] + $tolerance} {
        error "slew $slew at $clock is outside the model's table"
    }
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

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

proc port_figures {handle point} {
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                      [get_ports *]] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set label [get_full_name $port]
        puts $handle "setup\t$label\t$point\t[port_slack $port max]"
        puts $handle "hold\t$label\t$point\t[port_slack $port min]"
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
        set spef $views/${top}_$name.spef
        read_spef $spef
        set constraint_loads [constraint_loads $sdc]

        set handle [open $figures w]
        foreach point $points {
            apply_point $point
            port_figures $handle $point
        }

        # Mean register arrival as sign-off takes it, midway between early
        # and late, over the rising-edge flops that clock nothing, after an
        # ideal edge at the clock pin
        apply_point [lindex $points 0]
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
            puts $handle [format "mean_latency\t%s\t%s\t%.4f" $clock [lindex $points 0] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        }

        # Earliest and latest arrival at every register and macro, without
        # derates, which the model's clock tree paths leave out
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        foreach point $points {
            apply_point $point
            foreach clock [lmap one [all_clocks] { get_name $one }] {
                set early {}
                set late  {}
                foreach pin [all_registers -rise_clock $clock -clock_pins] {
                    lappend early [get_property $pin arrival_min_rise]
                    lappend late  [get_property $pin arrival_max_rise]
                }
                puts $handle [format "min_latency\t%s\t%s\t%.4f" $clock $point [tcl::mathfunc::min {*}$early]]
                puts $handle [format "max_latency\t%s\t%s\t%.4f" $clock $point [tcl::mathfunc::max {*}$late]]
            }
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
        set wrapper $out/${top}_wrapper_${mode}_$corner.v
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

        # The technology and the block's abstract, which the netlist's
        # instance needs
        read_lef [lindex $::env(CHECK_LEFS) 0]
        read_lef $views/$top.lef
        read_liberty $model
        read_verilog $out/${top}_wrapper_${mode}_$corner.v
        link_design ${top}_wrapper
        read_constraints $sdc
        set constraint_loads [constraint_loads $sdc]

        set handle [open $figures w]
        foreach point $points {
            apply_point $point
            port_figures $handle $point
        }

        foreach {clock port} $latency_ports {
            set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_min_rise]
            puts $handle [format "mean_latency\t%s\t%s\t%.4f" $clock [lindex $points 0] $arrival]
        }

        foreach point $points {
            lassign [split $point ,] slew
            foreach clock [lmap one [all_clocks] { get_name $one }] {
                set pin_slew [port_limit $clock [lindex [split $slew _] 0]]
                foreach side {min max} {
                    puts $handle [format "${side}_latency\t%s\t%s\t%.4f" $clock $point \
                        [tree_path $clock $side $pin_slew]]
                }
            }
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
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "unreadable line '$line' in $file"
        }
        lassign $fields kind item point value
        dict set found [list $kind $item $point] $value
    }
    close $handle
    return $found
}

if {[catch {
    set block_figures [load_figures $figures]
    set model_figures [load_figures $out/model_${mode}_$corner.tsv]
} message]} {
    puts "models: $mode $corner could not be compared: $message FAIL"
    exit 1
}
if {[dict size $block_figures] != [dict size $model_figures]} {
    puts "models: $mode $corner: [dict size $block_figures] figures of the block, [dict size $model_figures] of the model FAIL"
    exit 1
}

set failures 0
set worst {}
dict for {key block_value} $block_figures {
    lassign $key kind item point
    set where "$kind of $item at $point"
    if {![dict exists $model_figures $key]} {
        puts "models: $mode $corner: $where missing in the model FAIL"
        incr failures
        continue
    }
    set model_value [dict get $model_figures $key]
    if {$block_value eq "none" || $model_value eq "none"} {
        if {$block_value ne $model_value} {
            puts "models: $mode $corner: $where is $block_value in the block, $model_value in the model FAIL"
            incr failures
        }
        continue
    }
    set difference [expr {$model_value - $block_value}]
    if {$kind eq "setup" && $item in $waived_setup} {
        puts [format "models: %s %s: %s waived, %.4f ns in the block, %.4f in the model" \
                  $mode $corner $where $block_value $model_value]
        continue
    }
    foreach group [list $kind [list $kind $point]] {
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
            dict set worst $group [list $difference $item $block_value $model_value]
        }
    }
    set allowed $tolerance_ns
    foreach {pattern wider} $wider_tolerances {
        if {[string match $pattern $mode,$kind,$item]} {
            set allowed $wider
        }
    }
    if {abs($difference) > $allowed} {
        puts [format "models: %s %s: %s is %.4f ns in the block, %.4f in the model FAIL" \
                  $mode $corner $where $block_value $model_value]
        incr failures
    }
}

foreach point [concat $points all] {
    foreach kind {setup hold min_latency max_latency mean_latency} {
        set group [expr {$point eq "all" ? $kind : [list $kind $point]}]
        if {![dict exists $worst $group]} {
            continue
        }
        lassign [dict get $worst $group] difference item block_value model_value
        puts [format "models: %s %s: %-17s %-12s worst %+.4f ns at %s (block %.4f, model %.4f)" \
                  $mode $corner $point $kind $difference $item $block_value $model_value]
    }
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
puts "models: $mode $corner: $timed figures timed at [llength $points] points, [dict size $block_figures] compared,\
    all within tolerance PASS"

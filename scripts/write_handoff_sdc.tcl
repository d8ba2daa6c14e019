# ==============================================================================
# write_handoff_sdc.tcl
# Hand-off constraints of one mode for the top level
# ==============================================================================

# Usage: tclsh scripts/write_handoff_sdc.tcl MODE MODE_SDC VIEWS_DIR OUT_SDC
#
# VIEWS_DIR holds latency_MODE_CORNER.txt for each corner that has a model.
# The driving cells are left out, because a session with the model alone has
# no cell library.

lassign $argv mode mode_sdc views_dir out_sdc
if {$out_sdc eq ""} {
    puts stderr "usage: tclsh write_handoff_sdc.tcl MODE MODE_SDC VIEWS_DIR OUT_SDC"
    exit 2
}
set top mayapple_cac

# ------------------------------------------------------------------------------
# Mean latency by corner
# ------------------------------------------------------------------------------

set latencies {}
foreach corner {slow typ fast} {
    set file [file join $views_dir latency_${mode}_$corner.txt]
    if {![file exists $file]} {
        continue
    }
    set handle [open $file]
    set clocks {}
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "handoff: unreadable line '$line' in $file"
        }
        dict set clocks {*}$line
    }
    close $handle
    dict set latencies $corner $clocks
}
if {![dict size $latencies]} {
    error "handoff: no latency_${mode}_*.txt in $views_dir"
}

# ------------------------------------------------------------------------------
# Recording
# ------------------------------------------------------------------------------

# Object queries return their own text, so that a command is written as it
# was given. Any command not listed here stops the script.
set lines {}
set dropped {}
set recorder [interp create]
$recorder eval {set ::clock_tree_built 1}

foreach query {get_ports get_clocks} {
    $recorder alias $query apply {{query args} { return "\[$query [list {*}$args]\]" }} $query
}
foreach query {all_clocks all_inputs all_outputs} {
    $recorder alias $query apply {{query args} { return "\[[join [list $query {*}$args]]\]" }} $query
}

proc record {command args} {
    set words [list $command]
    foreach arg $args {
        if {[string match {\[*\]} $arg] || [string match {\[expr *\]} $arg]} {
            lappend words $arg
        } else {
            lappend words [list $arg]
        }
    }
    lappend ::lines [join $words]
}

foreach command {
    create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
    set_load set_timing_derate set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_input_transition set_max_transition
    set_max_fanout set_max_capacitance set_disable_timing
} {
    $recorder alias $command record $command
}

# A bus index such as scan_in[*] reaches the interpreter as a command, and the
# timer takes it back as text
$recorder eval {
    proc unknown {args} {
        if {[llength $args] == 1 && [regexp {^(\*|\d+)$} [lindex $args 0]]} {
            return "\[[lindex $args 0]\]"
        }
        error "handoff: [lindex $args 0] is no SDC command that the hand-off constraints know"
    }
}

$recorder alias set_driving_cell apply {{args} { lappend ::dropped set_driving_cell }}

# The sign-off helper is not read. Its at_mean_arrival is kept as a mark that
# set_input_delay and set_output_delay turn into the corner's latency.
$recorder alias source apply {{file} {
    if {[file tail $file] ne "sdc.tcl"} {
        error "handoff: the constraints source $file, which the top cannot read"
    }
}}
$recorder alias at_mean_arrival apply {{clock} { list -clock $clock -reference_pin @mean }}
$recorder alias mean_clock_arrival apply {{args} {
    error "handoff: mean_clock_arrival gives a number of one layout and corner, use at_mean_arrival"
}}

proc port_delay {command args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        record $command {*}$args
        return
    }
    if {[lindex $args $at+1] ne "@mean"} {
        error "handoff: $command names the reference pin [lindex $args $at+1]"
    }
    set args [lreplace $args $at $at+1]
    set add [lsearch -exact $args -add_delay]
    if {$add >= 0} {
        set args [lreplace $args $add $add]
    }
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    set value_at [expr {[llength $args] - 2}]
    set value [lindex $args $value_at]
    if {![string is double -strict $value]} {
        error "handoff: $command has no plain delay before its ports"
    }
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    lset args $value_at "\[expr {$value $sign \$${::top}_latency($clock)}\]"
    if {$add >= 0} {
        set args [linsert $args end-1 -add_delay]
    }
    record $command {*}$args
}
$recorder alias set_input_delay port_delay set_input_delay
$recorder alias set_output_delay port_delay set_output_delay

set handle [open $mode_sdc]
$recorder eval [read $handle]
close $handle

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

set handle [open $out_sdc w]
puts $handle "# [string repeat = 78]
# [file tail $out_sdc]
# Hand-off constraints of $top, $mode mode
# [string repeat = 78]

# Written by scripts/write_handoff_sdc.tcl from [file tail $mode_sdc]. Port
# budgets count from the clock pins. Driving cells are left out.

# Mean arrival at the block's registers after an ideal edge at its clock pin
# (ns), by corner
set ${top}_latencies {"
dict for {corner clocks} $latencies {
    puts $handle "    [format %-4s $corner] [list $clocks]"
}
puts $handle "}

# The corner is ${top}_corner if the reader sets it, else the one whose
# libraries alone are loaded
if {!\[info exists ${top}_corner\]} {
    set ${top}_loaded {}
    foreach ${top}_candidate \[dict keys \$${top}_latencies\] {
        if {\[llength \[get_libs -quiet *_\${${top}_candidate}_*\]\]} {
            lappend ${top}_loaded \$${top}_candidate
        }
    }
    if {\[llength \$${top}_loaded\] != 1} {
        error \"set ${top}_corner to one of \[dict keys \$${top}_latencies\] before reading this file\"
    }
    set ${top}_corner \[lindex \$${top}_loaded 0\]
}
array set ${top}_latency \[dict get \$${top}_latencies \$${top}_corner\]
"
foreach line $lines {
    puts $handle $line
}

# The block drives scan_out low while scan_mode is low, which the model can't
# show, so the top is told of the constant
if {$mode eq "func"} {
    puts $handle "
# scan_out is held low inside the block while scan_mode is low
set_case_analysis 0 \[get_ports {scan_out\[*\]}\]"
}
close $handle
puts "handoff: wrote $out_sdc, [llength $lines] commands, corners [dict keys $latencies],\
    [llength $dropped] set_driving_cell lines left out"

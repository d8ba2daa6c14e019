# ==============================================================================
# write_handoff_sdc.tcl
# Plain hand-off constraints of one mode, one file a corner
# ==============================================================================

# Usage: tclsh scripts/write_handoff_sdc.tcl MODE MODE_SDC VIEWS_DIR OUT_DIR MAX_LOAD [CROSSINGS]
#
# VIEWS_DIR holds latency_MODE_CORNER.txt for slow, typ and fast. Writes
# OUT_DIR/mayapple_cac_block_MODE_CORNERNAME.sdc for each, with every value
# written out, so that any SDC reader takes them. These are for a session
# with the block as its top design. The driving cells are left out, because
# a session with the model alone has no cell library. MAX_LOAD is the output
# load in pF to which the models are checked. A mode with exceptions between
# the block's registers also gets
# OUT_DIR/mayapple_cac_block_MODE_netlist_CORNERNAME.sdc for the routed
# netlist, with those exceptions written from the launch registers and
# capture pins of CROSSINGS. With CROSSINGS given, the mode also gets
# OUT_DIR/mayapple_cac_instance_MODE.sdc, which holds every exception and
# the output load limit in names relative to the block's instance.

lassign $argv mode mode_sdc views_dir out_dir max_load crossings_file
if {$max_load eq "" || [llength $argv] > 6} {
    puts stderr "usage: tclsh write_handoff_sdc.tcl MODE MODE_SDC VIEWS_DIR OUT_DIR MAX_LOAD \[CROSSINGS\]"
    exit 2
}
if {![string is double -strict $max_load] || $max_load <= 0} {
    error "handoff: MAX_LOAD is '$max_load', not a load in pF"
}
set top mayapple_cac
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# ------------------------------------------------------------------------------
# Mean latency by corner
# ------------------------------------------------------------------------------

set latencies {}
foreach {corner name} $corner_names {
    set file [file join $views_dir latency_${mode}_$corner.txt]
    if {![file exists $file]} {
        error "handoff: $file is missing"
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
    if {![dict size $clocks]} {
        error "handoff: $file names no clock"
    }
    dict set latencies $corner $clocks
}

# ------------------------------------------------------------------------------
# Recording
# ------------------------------------------------------------------------------

# The mode's constraints run in an interpreter of their own, so that their
# variables and expressions are worked out. Object queries return their own
# text and every other command is recorded with its values. Any command not
# listed here stops the script.
set lines {}
set dropped 0
set recorder [interp create]
$recorder eval {set ::clock_tree_built 1}

foreach query {get_ports get_clocks} {
    $recorder alias $query apply {{query args} { return "\[$query [list {*}$args]\]" }} $query
}
foreach query {all_clocks all_inputs all_outputs} {
    $recorder alias $query apply {{query args} { return "\[[join [list $query {*}$args]]\]" }} $query
}

# An exception that starts or ends at the block's registers covers paths
# inside the block alone, which the model does not hold. It is kept apart for
# the netlist constraints and left out of the model's.
set internal {}
$recorder alias all_registers apply {{args} {
    set at [lsearch -exact $args -clock]
    if {$at < 0 || [llength $args] != 2} {
        error "handoff: all_registers $args names no one clock"
    }
    return "@registers [lindex $args $at+1]"
}}

# A delay that names the mean arrival stays a mark until each corner's file
# is written
set exceptions {}
proc record {command args} {
    if {[lsearch -glob $args {@registers *}] >= 0} {
        lappend ::internal [list $command {*}$args]
        return
    }
    if {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        lappend ::exceptions [list $command {*}$args]
    }
    set words [list $command]
    foreach arg $args {
        if {[regexp {^\[(get_ports|get_clocks|all_clocks|all_inputs|all_outputs)[ \]]} $arg]
            || [string match @latency* $arg]} {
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

$recorder alias set_driving_cell apply {{args} { incr ::dropped }}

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
    lset args $value_at "@latency $value $sign $clock"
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
# Crossings of the routed netlist
# ------------------------------------------------------------------------------

# Points of each crossing by kind, launching and capturing clock, and the
# entry pins of each reset and the driver of each output
set crossings [dict create]
set points [dict create]
set output_drivers {}
if {[llength $internal] && $crossings_file eq ""} {
    error "handoff: the $mode constraints have [llength $internal] exceptions between registers,\
           and no crossings file was given for the netlist constraints"
}
if {$crossings_file ne ""} {
    set handle [open $crossings_file]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 5
            || [lindex $fields 0] ni {launch capture entry entry_capture reset reset_end output gated}} {
            error "handoff: unreadable line '$line' in $crossings_file"
        }
        lassign $fields kind from to name detail
        dict lappend points [list $kind $from $to] $name
        if {$kind in {launch capture}} {
            dict lappend crossings [list $from $to] $kind $name
        }
        if {$kind eq "output"} {
            lappend output_drivers $name $detail
        }
    }
    close $handle
}

# A brace list of names, one a line, which every SDC reader takes as it stands
proc name_list {query names} {
    set text "\[$query \{ \\\n"
    foreach name $names {
        append text "        $name \\\n"
    }
    return "$text    \}\]"
}

# The names that one kind of point of a crossing lists
proc points_of {kind from to} {
    if {![dict exists $::points [list $kind $from $to]]} {
        return {}
    }
    return [dict get $::points [list $kind $from $to]]
}

# An exception with its -from and -to replaced by point lists, and any other
# word kept
proc rewritten {exception from_option from_query from_names to_names} {
    set words [list [lindex $exception 0]]
    for {set i 1} {$i < [llength $exception]} {incr i} {
        set word [lindex $exception $i]
        switch -- $word {
            -from {
                lappend words "\\\n    $from_option [name_list $from_query $from_names]"
                incr i
            }
            -to {
                if {[llength $to_names]} {
                    lappend words "\\\n    -to [name_list get_pins $to_names]"
                }
                incr i
            }
            default {
                lappend words [list $word]
            }
        }
    }
    return [join $words]
}

# Each exception from the registers of one clock to another clock, with the
# registers and the clock replaced by the lists of the routed netlist. A
# crossing whose capture points were all narrowed away loses its exceptions.
set netlist_lines {}
set register_lines {}
foreach exception $internal {
    set from [lindex [lsearch -inline -glob $exception {@registers *}] 1]
    set at [lsearch -exact $exception -to]
    if {$at < 0 || ![regexp {^\[get_clocks (\w+)\]$} [lindex $exception $at+1] -> to]
        || [lindex $exception [lsearch -exact $exception -from]+1] ne "@registers $from"} {
        error "handoff: no rule for the netlist of the exception '$exception'"
    }
    set launches [points_of launch $from $to]
    set captures [points_of capture $from $to]
    if {![llength $captures]} {
        lappend register_lines "\n# No capture point of $from to $to needs [lindex $exception 0]"
        continue
    }
    if {![llength $launches]} {
        error "handoff: the crossing from $from to $to has [llength $captures] capture pins and no launch register"
    }
    lappend register_lines "\n# Registers of $from to $to, [llength $launches] launch registers and\
                            [llength $captures] capture pins"
    lappend register_lines [rewritten $exception -from get_cells $launches $captures]
}
if {[llength $internal] && [llength [lsearch -all -glob $register_lines "set_*"]] == 0} {
    error "handoff: $crossings_file leaves none of the [llength $internal] exceptions between registers"
}
set netlist_lines $register_lines

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

set rule "# [string repeat = 78]"
set sets [list model ${top}_block_${mode}]
if {[llength $internal]} {
    lappend sets netlist ${top}_block_${mode}_netlist
}
foreach {corner name} $corner_names {
    set clocks [dict get $latencies $corner]
    foreach {use prefix} $sets {
        set file [file join $out_dir ${prefix}_$name.sdc]
        set handle [open $file w]
        puts $handle "$rule
# [file tail $file]
# Generated by scripts/write_handoff_sdc.tcl, $mode mode, $corner corner, $use
$rule

# For a session whose top design is mayapple_cac. Within a chip, time the
# block's netlist with ${top}_instance_$mode.sdc instead.

# Written from [file tail $mode_sdc] and the mean register arrival after the
# clock pin at this corner, which the port delays hold:"
        dict for {clock latency} $clocks {
            puts $handle [format "#   %-8s %.3f ns" $clock $latency]
        }
        puts $handle "# Port delays count from the clock pins, and driving cells are left out."
        if {$use eq "model" && [llength $internal]} {
            puts $handle "# For the block's timing model. The exceptions between the block's\n# registers are left out, and the routed netlist takes\n# [file tail $prefix]_netlist_$name.sdc."
        } elseif {$use eq "model"} {
            puts $handle "# For the block's timing model and its routed netlist alike, since no\n# exception of this mode names the block's registers."
        } else {
            puts $handle "# For the block's routed netlist. The exceptions between the block's\n# registers name their launch registers and capture pins, as\n# scripts/capture_points.tcl found them in the routed netlist, and are\n# kept where hold fails without them, or comes within 10 ps of it, at some\n# corner (scripts/narrow_crossings.py)."
        }
        puts $handle ""

        foreach line $lines {
            while {[regexp {@latency (\S+) ([+-]) (\S+)} $line mark value sign clock]} {
                if {![dict exists $clocks $clock]} {
                    error "handoff: no $corner latency of $clock"
                }
                set delay [expr "$value $sign [dict get $clocks $clock]"]
                set line [string map [list $mark [format %.3f $delay]] $line]
            }
            puts $handle $line
        }

        # The block drives scan_out low while scan_mode is low, which the model
        # can't show, so the top is told of the constant
        if {$mode eq "func"} {
            puts $handle "\n# scan_out is held low inside the block while scan_mode is low"
            puts $handle "set_case_analysis 0 \[get_ports {scan_out\[*\]}\]"
        }

        puts $handle "\n# The models are timed up to this load on every output"
        puts $handle "set_max_capacitance $max_load \[all_outputs\]"

        if {$use eq "netlist"} {
            puts $handle [join $netlist_lines \n]
        }
        close $handle
        set written [llength [lsearch -all -glob $register_lines set_*]]
        puts "handoff: wrote $file, [llength $lines] commands, $dropped set_driving_cell lines left out,\
              [expr {$use eq "netlist" ? "$written of [llength $internal] exceptions between registers written\
              from the netlist's names" : "[llength $internal] exceptions between registers left out"}]"
    }
}

# ------------------------------------------------------------------------------
# Instance context
# ------------------------------------------------------------------------------

# The block's exceptions and output load limit for a chip session, with no
# clock, port or load of the block, in names relative to its instance. A
# crossing given from clock to clock is written from its launch registers to
# its capture pins, and from its inputs' port buffers to the capture pins
# that they reach. A bound from a port is written through the port buffer.
if {$crossings_file eq ""} {
    exit 0
}
set instance_lines {}
foreach exception $exceptions {
    set from_at [lsearch -exact $exception -from]
    set to_at [lsearch -exact $exception -to]
    set from_word [expr {$from_at < 0 ? "" : [lindex $exception $from_at+1]}]
    set to_word [expr {$to_at < 0 ? "" : [lindex $exception $to_at+1]}]
    if {[regexp {^\[get_clocks (\w+)\]$} $from_word -> from] && [regexp {^\[get_clocks (\w+)\]$} $to_word -> to]} {
        set launches [points_of launch $from $to]
        set captures [points_of capture $from $to]
        if {![llength $launches] || ![llength $captures]} {
            error "handoff: $crossings_file has no launch registers or capture pins from $from to $to"
        }
        lappend instance_lines "\n# $from to $to from the block's registers, [llength $launches] launch registers\
                                and [llength $captures] capture pins"
        lappend instance_lines [rewritten $exception -from get_cells $launches $captures]
        set entries [points_of entry $from $to]
        set entry_captures [points_of entry_capture $from $to]
        if {[llength $entries]} {
            lappend instance_lines "\n# $from to $to from the block's inputs, [llength $entries] port buffers\
                                    and [llength $entry_captures] capture pins"
            lappend instance_lines [rewritten $exception -through get_pins $entries $entry_captures]
        }
    } elseif {[regexp {^\[get_ports (\w+)\]$} $from_word -> port] && $to_word eq ""} {
        set entries [points_of reset $port -]
        if {![llength $entries]} {
            error "handoff: $crossings_file has no entry pin of $port"
        }
        lappend instance_lines "\n# $port from its port buffer"
        lappend instance_lines [rewritten $exception -through get_pins $entries {}]
    } else {
        error "handoff: no rule for the instance context of the exception '$exception'"
    }
}
set instance_lines [concat $instance_lines $register_lines]
if {![llength $output_drivers]} {
    error "handoff: $crossings_file names no output driver"
}

set file [file join $out_dir ${top}_instance_$mode.sdc]
set handle [open $file w]
puts $handle "$rule
# [file tail $file]
# Generated by scripts/write_handoff_sdc.tcl, $mode mode, every corner
$rule

# For a chip session that holds mayapple_cac's routed netlist as an instance.
# Every name is relative to that instance, so the file is read after
# current_instance names it, or with the instance path put in front of each
# name. It holds no clock, port or load of the block, which are the chip's."
puts $handle [join $instance_lines \n]
puts $handle "\n# The block's models are timed up to $max_load pF on every output. Each limit is
# that load and the block's own wire from the driver to its pin at the fast
# corner, the least of the three, so the chip's load is held to $max_load pF
# at every corner."
foreach {driver load} $output_drivers {
    puts $handle "set_max_capacitance [format %.4f [expr {$max_load + $load}]] [name_list get_pins [list $driver]]"
}
close $handle
puts "handoff: wrote $file, [llength $exceptions] exceptions by point, [llength $internal] between\
      registers, [expr {[llength $output_drivers] / 2}] output limits"

# ==============================================================================
# capture_points.tcl
# Crossing and reset points of the routed netlist
# ==============================================================================

# Usage: openroad -exit scripts/capture_points.tcl with CAPTURE_LEFS,
# CAPTURE_LIBS, CAPTURE_NETLIST, CAPTURE_SDC, CAPTURE_MODE and CAPTURE_OUT
# set, and CAPTURE_SPEF for the outputs' own wire load. Writes
# CAPTURE_OUT/crossings_MODE.tsv, one point a line as kind, from, to, name
# and detail.

set top mayapple_cac

if {[catch {

foreach name {CAPTURE_SDC CAPTURE_NETLIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name is not set or names no readable file"
    }
}
set out     $::env(CAPTURE_OUT)
set sdc     $::env(CAPTURE_SDC)
set netlist $::env(CAPTURE_NETLIST)
set mode    $::env(CAPTURE_MODE)
set spef    [expr {[info exists ::env(CAPTURE_SPEF)] ? $::env(CAPTURE_SPEF) : ""}]

# ------------------------------------------------------------------------------
# Exceptions of the constraints
# ------------------------------------------------------------------------------

# Crossings from the registers of one clock, from one clock to another, and
# bounds from a port
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
set crossings {}
foreach {- kind from to} [regexp -all -inline -- \
        {-from\s+\[(all_registers\s+-clock|get_clocks)\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]} $sdc_text] {
    set kind [expr {$kind eq "get_clocks" ? "clock" : "registers"}]
    if {[list $kind $from $to] ni $crossings} {
        lappend crossings [list $kind $from $to]
    }
}
set resets {}
foreach {- port} [regexp -all -inline -line -- {^set_max_delay\s.*-from\s+\[get_ports\s+(\w+)\]} $sdc_text] {
    lappend resets $port
}
if {![llength $crossings]} {
    error "$sdc has no exception between the clocks"
}

# ------------------------------------------------------------------------------
# Routed netlist
# ------------------------------------------------------------------------------

foreach lef $::env(CAPTURE_LEFS) {
    read_lef $lef
}
foreach lib $::env(CAPTURE_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
}

proc master {pin} {
    return [get_property [$pin instance] ref_name]
}

# The net of a port, which carries the port's name
proc port_net {port} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        error "the port [get_full_name $port] has no net of its name"
    }
    return $net
}

# Load pins of the net at an input port, none for an input that the
# netlist leaves unconnected
proc entry_pins {port} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        return {}
    }
    set pins {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Endpoints of the timed paths that a search returns, none of them a port
proc ends_of {what args} {
    set pins {}
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} {
            error "$what ends at the port [get_full_name $pin]"
        }
        lappend pins $pin
    }
    return $pins
}

set rows {}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The capture pins are the endpoints of the paths from the registers of the
# launching clock to the capturing clock, and the launch registers those of
# their fanin that start such a path. A crossing given from clock to clock
# also starts at the inputs timed on the launching clock, which enter the
# block at their port buffers.
set inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
foreach crossing $crossings {
    lassign $crossing kind from to
    set registers [all_registers -clock $from]
    set pins [ends_of "the crossing from $from to $to" -from $registers -to [get_clocks $to]]
    if {![llength $pins]} {
        error "no path from the registers of $from reaches $to"
    }
    foreach pin $pins {
        lappend rows [list capture $from $to [get_full_name $pin] [master $pin]]
    }

    set own [dict create]
    foreach register $registers {
        dict set own [get_full_name $register] 1
    }
    set launches 0
    foreach start [get_fanin -to $pins -flat -startpoints_only] {
        if {[$start is_top_level_port]} {
            continue
        }
        set cell [$start instance]
        set name [get_full_name $cell]
        if {![dict exists $own $name]} {
            continue
        }
        if {[llength [find_timing_paths -from $cell -to [get_clocks $to] -path_delay max]]} {
            lappend rows [list launch $from $to $name [get_property $cell ref_name]]
            incr launches
        }
    }
    if {!$launches} {
        error "no register of $from starts a timed path to $to"
    }
    puts "capture: $mode $from to $to: $launches launch registers, [llength $pins] capture pins"

    if {$kind eq "registers"} {
        continue
    }
    set entries 0
    set entry_captures [dict create]
    foreach input $inputs {
        set port [get_ports $input]
        set through [entry_pins $port]
        if {![llength $through]} {
            continue
        }
        set ends [ends_of "the crossing from $from to $to through $input" \
                      -from [get_clocks $from] -through $through -to [get_clocks $to]]
        if {![llength $ends]} {
            continue
        }
        foreach pin $through {
            lappend rows [list entry $from $to [get_full_name $pin] $input]
        }
        foreach pin $ends {
            dict set entry_captures [get_full_name $pin] [master $pin]
        }
        incr entries
    }
    dict for {name cell} $entry_captures {
        lappend rows [list entry_capture $from $to $name $cell]
    }
    puts "capture: $mode $from to $to: $entries inputs, [dict size $entry_captures] capture pins"
}

# ------------------------------------------------------------------------------
# Clock gates among the capture points
# ------------------------------------------------------------------------------

# A clock gate that captures a crossing at its enable decides whether the
# registers behind it are clocked, so those registers are listed with it.
# The gate's clock is followed through buffers and inverters to the clock
# pins of the registers.
proc gated_registers {gate} {
    set registers {}
    set outputs [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $outputs]} {
        set next {}
        foreach output $outputs {
            foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set cell [$pin instance]
                if {[regexp {_(buf|inv)_\d+$} [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } elseif {[get_property $pin is_register_clock]} {
                    lappend registers $cell
                } else {
                    error "the clock of [get_full_name $gate] reaches [get_full_name $pin], no register's clock"
                }
            }
        }
        set outputs $next
    }
    return $registers
}

foreach row $rows {
    lassign $row kind from to name cell
    if {$kind ni {capture entry_capture} || ![regexp {_slgcp_\d+$} $cell]} {
        continue
    }
    set gate [[get_pins $name] instance]
    set registers [gated_registers $gate]
    foreach register $registers {
        lappend rows [list gated [get_full_name $gate] $to [get_full_name $register] [get_property $register ref_name]]
    }
    puts "capture: $mode [get_full_name $gate] clocks [llength $registers] registers"
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# A bounded reset enters at its port buffer, and its endpoints are listed for
# the chip trial's cases
foreach reset $resets {
    set port [get_ports $reset]
    set through [entry_pins $port]
    if {![llength $through]} {
        error "the reset $reset reaches no cell"
    }
    foreach pin $through {
        lappend rows [list reset $reset - [get_full_name $pin] [master $pin]]
    }
    set ends [ends_of "the reset $reset" -from $port]
    foreach pin $ends {
        lappend rows [list reset_end $reset - [get_full_name $pin] [master $pin]]
    }
    puts "capture: $mode reset $reset: [llength $through] entry pins, [llength $ends] endpoints"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The driver of each output and the wire that the block puts on it, from the
# parasitics given. The port's own load of the constraints is left out.
set scene [sta::cmd_scene]
foreach port [all_outputs] {
    set net [port_net $port]
    set drivers {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        }
    }
    if {[llength $drivers] != 1} {
        error "the output [get_full_name $port] has [llength $drivers] drivers"
    }
    set loads [llength [get_pins -of_objects $net]]
    if {$loads != 1} {
        error "the output [get_full_name $port] also drives [expr {$loads - 1}] pins inside the block"
    }
    set load [expr {$spef eq "" ? 0.0 : [$net wire_capacitance $scene max] * 1e12}]
    lappend rows [list output [get_full_name $port] - [get_full_name [lindex $drivers 0]] [format %.4f $load]]
}
puts "capture: $mode [llength [all_outputs]] outputs and their drivers"

# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

set rule "# [string repeat = 78]"
set file $out/crossings_$mode.tsv
set handle [open $file w]
puts $handle "$rule\n# [file tail $file]\n# Generated by scripts/capture_points.tcl from [file tail $netlist]\n# and [file tail $sdc]\n$rule"
foreach row [lsort -index 0 [lsort -dictionary -index 3 $rows]] {
    puts $handle [join $row \t]
}
close $handle

} message]} {
    puts "capture: $message FAIL"
    exit 1
}
puts "capture: $mode written to $file PASS"

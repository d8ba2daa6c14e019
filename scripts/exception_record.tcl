# ==============================================================================
# exception_record.tcl
# Checks and constants at every endpoint, one SDC
# ==============================================================================

# Usage: openroad -no_splash -exit scripts/exception_record.tcl with
# COVER_LEFS, COVER_LIBS, COVER_NETLIST, COVER_SDC and COVER_OUT set

foreach lef $::env(COVER_LEFS) {
    read_lef $lef
}
foreach lib $::env(COVER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(COVER_NETLIST)
link_design mayapple_cac

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Taken before the constraints are read, because the timer leaves constant pins
# out of its endpoints once it has propagated the constants. An antenna diode
# ends its net without any check, so its pin is no endpoint here.
set ends_at [dict create]
foreach pin [sta::endpoints] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [string match *antenna* [get_property $inst ref_name]]} {
        continue
    }
    dict set ends_at [get_full_name $pin] $pin
}

read_sdc $::env(COVER_SDC)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The worst path to each endpoint from each launching clock, and from no clock,
# for setup and hold alike. A path held by a max or min delay is marked, so
# that it is told apart from a path of the same clock timed by the period.
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return -
    }
    return [get_full_name $clock]
}

set searches [list {}]
foreach clock [all_clocks] {
    lappend searches [list -from $clock]
}

# A pin whose fanout a constant disables (the reset bypass's A1) ends a path
# too, and only a path delay times it, so such pins join the endpoints
set seen   [dict create]
set checks {}
foreach from $searches {
    set ends [find_timing_paths {*}$from -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin   [get_full_name [$end pin]]
        set start [clock_name [get_property $end startpoint_clock]]
        set key   [list [$end min_max] [$end check_role] [$end is_path_delay] $start $pin]
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        dict set ends_at $pin [$end pin]
        set required [format %.4f [sta::time_sta_ui [$end data_required_time]]]
        lappend checks [join [list path {*}$key $required [get_full_name [get_property $end startpoint]]] \t]
    }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set out [open $::env(COVER_OUT).part w]
dict for {name pin} $ends_at {
    puts $out [join [list endpoint $name [sta::pin_sim_logic_value $pin]] \t]
}
foreach check $checks {
    puts $out $check
}
puts $out "end\t[llength $checks]"
close $out
file rename -force $::env(COVER_OUT).part $::env(COVER_OUT)
puts "exception_record: [llength $checks] checks at [dict size $ends_at] endpoints written to $::env(COVER_OUT)"

# ==============================================================================
# setup.tcl
# Design loading and stage databases
# ==============================================================================

proc flow_read_libraries {} {
    foreach lef $::flow_lefs {
        read_lef $lef
    }
    foreach lib $::flow_libs {
        read_liberty $lib
    }
}

proc flow_read_netlist {} {
    read_verilog $::flow_netlist
    link_design $::flow_top
}

# Every warning while the constraints are read is an error, because an SDC
# line whose objects match nothing only warns and then constrains nothing
proc flow_read_constraints {} {
    utl::teeStringBegin
    read_sdc $::flow_sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "flow: [llength $warnings] warnings in $::flow_sdc, such as [lindex $warnings 0]"
    }
    source $::flow_rc
    set_routing_layers -signal [join $::flow_signal_layers -] -clock [join $::rule_clock_trunk_layers -]
}

proc flow_save {stage} {
    file mkdir $::flow_out
    write_db  $::flow_out/$stage.odb
    write_def $::flow_out/$stage.def
    puts "flow: saved $::flow_out/$stage.odb and $stage.def"
}

# Liberty is not held in the database, so it is read again
proc flow_restore {stage} {
    foreach lib $::flow_libs {
        read_liberty $lib
    }
    read_db $::flow_out/$stage.odb
}

proc flow_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances whose name lies under one of the given hierarchical prefixes.
# Synthesis flattens the design and keeps the path in the name, with either
# a dot or a slash between levels.
proc flow_insts_under {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match "$prefix.*" $name] || [string match "$prefix/*" $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------------------

# A stage database with every mode at every corner. Each mode's SDC is read
# under its own name with the same warning check as the single-mode stages,
# except for the notes on modes that have no scene yet.
proc flow_restore_scenes {stage} {
    dict for {corner libs} $::flow_corner_libs {
        foreach lib $libs {
            read_liberty $lib
        }
    }
    read_db $::flow_out/$stage.odb
    set first 1
    dict for {mode sdc} $::flow_mode_sdcs {
        utl::teeStringBegin
        read_sdc -mode $mode $sdc
        set messages [utl::teeStringEnd]
        set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $messages]
        set warnings [lsearch -all -inline -not -regexp $warnings {STA-(3373|1556)\]}]
        if {[llength $warnings]} {
            error "flow: [llength $warnings] warnings in $sdc, such as [lindex $warnings 0]"
        }
        dict for {corner libs} $::flow_corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
    }
    set_mode [lindex [dict keys $::flow_mode_sdcs] 0]
    source $::flow_rc
    flow_extraction_estimates
    set_routing_layers -signal [join $::flow_signal_layers -] -clock [join $::rule_clock_trunk_layers -]
}

# Estimates from the extraction rules, so that the tree is balanced and the
# paths repaired on the wire values of sign-off. The layer values alone put
# the large leaf trees about 0.2 ns late against extraction.
proc flow_extraction_estimates {} {
    flow_hook_estimate_rules $::flow_rcx
}

# Parasitics of the last extraction with every capacitance scaled, through a
# SPEF whose capacitance unit is scaled, as sign-off scales the slow corner's
proc flow_scale_parasitics {scale spef} {
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
        error "flow: $spef has no single '*C_UNIT 1 PF' line"
    }
    set handle [open $spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef $spef
}

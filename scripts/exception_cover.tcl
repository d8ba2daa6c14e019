# ==============================================================================
# exception_cover.tcl
# Endpoints that each timing exception covers, per mode
# ==============================================================================

# Usage: tclsh scripts/exception_cover.tcl variants MODE SDC DIR
#        tclsh scripts/exception_cover.tcl compare MODE DIR REPORT
# The first writes the SDC copies that exception_record.tcl times, the second
# compares their records and exits 1 when an exception reaches an endpoint
# outside its expected set, or changes a check in a way not expected of it.

# ------------------------------------------------------------------------------
# Expected sets
# ------------------------------------------------------------------------------

# One entry for each exception of a mode, in the order of its SDC: the
# command, the kinds of change allowed, and the endpoint groups as a label and
# a pattern on the full pin name. Every endpoint that an exception covers must
# fall in one of its groups.
set reset_pins   {{reset pins} */RESET_B}
set scan_enables {{scan enables of flops and clock gates} */SCE}
set scan_data    {{scan data of chain heads} */SCD}
set scan_outputs {{scan outputs} scan_out*}
set bypass       {{reset bypass inputs} u_*_reset.u_bypass/A1}

set pix_reset {
    {{pixel reset synchronizer}         u_pix_reset.*}
    {{front end's pixel reset, stage 1} u_regif.u_pix_reset_sync.meta*/D}
}
set reg_reset {
    {{register reset synchronizer}      u_reg_reset.*}
}
set to_pix {
    {{request synchronizer, stage 1}    u_regif.u_request_sync.meta*/D}
    {{register file}                    u_regs.*/D}
    {{register file clock gate}         u_regs.*/GATE}
    {{pixel-side read data}             u_regif.read_data*/D}
}
set to_reg {
    {{acknowledge synchronizer, stage 1} u_regif.u_ack_sync.meta*/D}
    {{host read data}                    u_regif.reg_rdata*/D}
    {{front end's pixel reset, stage 1}  u_regif.u_pix_reset_sync.meta*/D}
}

set expected [dict create]
dict set expected func [list \
    [list set_case_analysis {untimed cut}         [list $reset_pins $scan_outputs $bypass]] \
    [list set_case_analysis {untimed cut}         [list $scan_enables]] \
    [list set_case_analysis {untimed cut}         [list $scan_data]] \
    [list set_max_delay     {bounded}             $pix_reset] \
    [list set_false_path    {{no hold} {no removal}} $pix_reset] \
    [list set_max_delay     {bounded}             $reg_reset] \
    [list set_false_path    {{no hold} {no removal}} $reg_reset] \
    [list set_max_delay     {bounded}             $to_pix] \
    [list set_false_path    {{no hold}}           $to_pix] \
    [list set_max_delay     {bounded}             $to_reg] \
    [list set_false_path    {{no hold}}           $to_reg] \
]
dict set expected shift [list \
    [list set_case_analysis {untimed cut}         [list $reset_pins]] \
    [list set_case_analysis {untimed cut}         [concat [list $reset_pins] $pix_reset]] \
    [list set_case_analysis {untimed cut}         [concat [list $reset_pins] $reg_reset]] \
    [list set_max_delay     {bounded}             $to_pix] \
    [list set_false_path    {{no hold}}           $to_pix] \
    [list set_max_delay     {bounded}             $to_reg] \
    [list set_false_path    {{no hold}}           $to_reg] \
]

# ------------------------------------------------------------------------------
# SDC commands
# ------------------------------------------------------------------------------

set case_commands {set_case_analysis set_disable_timing}
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}

proc fail {message} {
    puts "exception_cover: $message FAIL"
    exit 1
}

# Complete commands of a file, each as its first line and its text
proc read_commands {file} {
    set in [open $file]
    set commands {}
    set text  ""
    set first 0
    set line  0
    while {[gets $in row] >= 0} {
        incr line
        if {$text eq ""} {
            set first $line
        }
        append text $row \n
        if {[info complete $text]} {
            lappend commands [list $first $text]
            set text ""
        }
    }
    close $in
    if {$text ne ""} {
        fail "$file: command from line $first is not complete"
    }
    return $commands
}

proc command_name {text} {
    set trimmed [string trim $text]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        return ""
    }
    return [lindex [regexp -inline {^\S+} $trimmed] 0]
}

# Clocks on inner pins count as exceptions too
proc is_exception {text} {
    set name [command_name $text]
    if {$name in [concat $::case_commands $::path_commands create_generated_clock]} {
        return 1
    }
    return [expr {$name eq "create_clock" && [string match {*get_pins*} $text]}]
}

proc write_if_changed {file text} {
    if {[file exists $file]} {
        set in [open $file]
        set old [read $in]
        close $in
        if {$old eq $text} {
            return
        }
    }
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

# ------------------------------------------------------------------------------
# Variants
# ------------------------------------------------------------------------------

# full: the SDC as it is; drop_N: without exception N; bare: without any path
# exception; only_N: bare with path exception N alone
proc write_variants {mode sdc dir} {
    file mkdir $dir
    set commands [read_commands $sdc]
    set numbers {}
    set paths   {}
    set index   0
    set listing ""
    for {set i 0} {$i < [llength $commands]} {incr i} {
        lassign [lindex $commands $i] line text
        if {[is_exception $text]} {
            incr index
            dict set numbers $index $i
            if {[command_name $text] in $::path_commands} {
                lappend paths $index
            }
            append listing [join [list $index $line [command_name $text] [string trim $text]] \t] \n
        }
    }
    if {$index == 0} {
        fail "$sdc: no exception found"
    }

    set variants [dict create full {}]
    foreach n [dict keys $numbers] {
        dict set variants drop_$n [list [dict get $numbers $n]]
    }
    set all_paths {}
    foreach n $paths {
        lappend all_paths [dict get $numbers $n]
    }
    dict set variants bare $all_paths
    foreach n $paths {
        dict set variants only_$n [lsearch -all -inline -not -exact $all_paths [dict get $numbers $n]]
    }

    dict for {name left_out} $variants {
        set text "# $name of [file tail $sdc], written by scripts/exception_cover.tcl\n"
        for {set i 0} {$i < [llength $commands]} {incr i} {
            if {$i ni $left_out} {
                append text [lindex $commands $i 1]
            }
        }
        write_if_changed $dir/$name.sdc $text
    }
    foreach old [glob -nocomplain -directory $dir *.sdc *.tsv] {
        if {![dict exists $variants [file rootname [file tail $old]]]} {
            file delete $old
        }
    }
    write_if_changed $dir/exceptions.txt "# $mode\t$sdc\n$listing"
    puts "exception_cover: $mode: $index exceptions, [dict size $variants] variants in $dir"
}

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

# A record gives each endpoint's constant and each check as its min or max,
# role, path delay flag, launching clock, required time and startpoint
proc read_record {file} {
    if {![file exists $file]} {
        fail "$file: no record"
    }
    set in [open $file]
    set values [dict create]
    set checks [dict create]
    set count  0
    set closed 0
    while {[gets $in row] >= 0} {
        set fields [split $row \t]
        switch -- [lindex $fields 0] {
            endpoint {
                if {[llength $fields] != 3} {
                    fail "$file: unparsed line: $row"
                }
                dict set values [lindex $fields 1] [lindex $fields 2]
            }
            path {
                if {[llength $fields] != 8} {
                    fail "$file: unparsed line: $row"
                }
                lassign $fields - min_max role delay clock pin required start
                dict lappend checks $pin [list $min_max $role $delay $clock $required $start]
                incr count
            }
            end {
                if {[lindex $fields 1] != $count} {
                    fail "$file: [lindex $fields 1] checks listed, $count read"
                }
                set closed 1
            }
            default {
                fail "$file: unparsed line: $row"
            }
        }
    }
    close $in
    if {!$closed} {
        fail "$file: record is cut short"
    }
    return [list $values $checks]
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

proc missing_kind {role} {
    switch -- $role {
        setup - {output setup} { return {no setup} }
        hold - {output hold}   { return {no hold} }
        recovery               { return {no recovery} }
        removal                { return {no removal} }
        default                { return "no $role" }
    }
}

proc find_check {checks min_max role delay clock} {
    foreach check $checks {
        lassign $check m r d c
        if {$m eq $min_max && $r eq $role && $c eq $clock && ($delay eq "*" || $d eq $delay)} {
            return $check
        }
    }
    return ""
}

# Two bounds are taken as one when their required times differ by less than
# this, because the setup time follows the slew of whichever path is worst
set required_tolerance 0.05

# What an exception does at one endpoint, from the record with it (with) and
# the record without it (without): kinds and a startpoint for each. A check at
# a pin that ends a path only with a constant is cut by that constant.
proc endpoint_change {constant with_value without_value with without} {
    set kinds [dict create]
    if {$with_value in {0 1} && $without_value ne $with_value} {
        dict set kinds untimed "constant $with_value"
        return $kinds
    }
    if {$constant && $without_value eq "-" && [llength $with]} {
        dict set kinds cut [lindex $with 0 5]
        return $kinds
    }
    foreach check $with {
        lassign $check min_max role delay clock required start
        if {$delay} {
            set other [find_check $without $min_max $role 1 $clock]
            if {$other eq "" || abs([lindex $other 4] - $required) > $::required_tolerance} {
                dict set kinds [expr {$min_max eq "max" ? "bounded" : "min bounded"}] $start
            }
        } elseif {[find_check $without $min_max $role * $clock] eq ""} {
            dict set kinds added $start
        }
    }
    foreach check $without {
        lassign $check min_max role delay clock required start
        set same [find_check $with $min_max $role $delay $clock]
        if {[find_check $with $min_max $role * $clock] eq ""} {
            dict set kinds [missing_kind $role] $start
        } elseif {$same eq "" && $delay} {
            dict set kinds cut $start
        }
    }
    return $kinds
}

# Every endpoint that differs between two records. A pin ends a path in one
# record alone where a constant stops its fanout in that one.
proc record_changes {constant with without} {
    lassign $with    with_values with_checks
    lassign $without without_values without_checks
    set changes [dict create]
    foreach pin [lsort -unique [concat [dict keys $with_values] [dict keys $without_values]]] {
        set values {}
        foreach record [list $with_values $without_values] {
            lappend values [expr {[dict exists $record $pin] ? [dict get $record $pin] : "-"}]
        }
        set a {}
        set b {}
        if {[dict exists $with_checks $pin]} {
            set a [dict get $with_checks $pin]
        }
        if {[dict exists $without_checks $pin]} {
            set b [dict get $without_checks $pin]
        }
        set kinds [endpoint_change $constant {*}$values $a $b]
        if {[dict size $kinds]} {
            dict set changes $pin $kinds
        }
    }
    return $changes
}

# Instance group of a pin without bit indices and the cell suffix
proc pin_group {pin} {
    regsub -all {\[[0-9]+\]} $pin {[*]} group
    regsub {\$_[A-Za-z0-9_]+_/} $group {/} group
    return $group
}

# Unit and pin name alone, for endpoints outside every group
proc unit_group {pin} {
    regsub {^([^.]+)\..*/} [pin_group $pin] {\1.*/} group
    return $group
}

proc point_group {point} {
    regsub {/[^/]+$} [pin_group $point] {} group
    return $group
}

proc group_label {groups pin} {
    foreach group $groups {
        lassign $group label pattern
        if {[string match $pattern $pin]} {
            return $label
        }
    }
    return ""
}

# Endpoints of both, with the kinds of each joined
proc merge_changes {first second} {
    dict for {pin kinds} $second {
        if {[dict exists $first $pin]} {
            set kinds [dict merge [dict get $first $pin] $kinds]
        }
        dict set first $pin $kinds
    }
    return $first
}

proc count_kinds {changes} {
    set counts [dict create]
    dict for {pin kinds} $changes {
        foreach kind [dict keys $kinds] {
            dict incr counts $kind
        }
    }
    return $counts
}

proc kind_text {counts} {
    set parts {}
    foreach kind [lsort [dict keys $counts]] {
        lappend parts "$kind [dict get $counts $kind]"
    }
    if {![llength $parts]} {
        return none
    }
    return [join $parts ", "]
}

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

proc compare {mode dir report} {
    set listing [open $dir/exceptions.txt]
    gets $listing header
    set exceptions {}
    while {[gets $listing row] >= 0} {
        lappend exceptions [split $row \t]
    }
    close $listing
    set entries [dict get $::expected $mode]
    if {[llength $entries] != [llength $exceptions]} {
        fail "$mode: [llength $exceptions] exceptions in the SDC, [llength $entries] expected sets"
    }

    set full [read_record $dir/full.tsv]
    lassign $full full_values full_checks
    set bare ""
    set out [open $report.part w]
    puts $out "# Exception cover of mode $mode, [string range $header [string length "# $mode\t"] end]"
    puts $out "# governs: changes when the exception alone is left out"
    puts $out "# reaches: changes when it alone is added to the SDC without path exceptions"
    puts $out ""

    set outside_total 0
    set covered [dict create]
    set summary {}
    set reach_sum 0
    foreach exception $exceptions entry $entries {
        lassign $exception index line command text
        lassign $entry expected_command allowed groups
        if {$command ne $expected_command} {
            fail "$mode: exception $index (line $line) is $command, expected $expected_command"
        }
        set constant [expr {$command in $::case_commands}]
        set governs  [record_changes $constant $full [read_record $dir/drop_$index.tsv]]
        set reaches [dict create]
        if {[file exists $dir/only_$index.sdc]} {
            if {$bare eq ""} {
                set bare [read_record $dir/bare.tsv]
            }
            set reaches [record_changes 0 [read_record $dir/only_$index.tsv] $bare]
            incr reach_sum [dict size $reaches]
        }

        # Group each endpoint and keep the worst finding
        set all [merge_changes $reaches $governs]
        set by_group [dict create]
        set starts   [dict create]
        set outside  {}
        dict for {pin kinds} $all {
            set label [group_label $groups $pin]
            set wrong {}
            foreach kind [dict keys $kinds] {
                if {$kind ni $allowed} {
                    lappend wrong $kind
                }
            }
            if {$label eq "" || [llength $wrong]} {
                lappend outside [list $pin [expr {$label eq "" ? "outside every group" : "kind [join $wrong {, }]"}] $kinds]
                set label "outside: [unit_group $pin]"
            }
            dict incr by_group $label
            dict for {kind start} $kinds {
                if {![string match constant* $start]} {
                    set start [point_group $start]
                }
                dict set starts $start 1
            }
        }

        puts $out "# ------------------------------------------------------------------------------"
        puts $out "# Exception $index, line $line"
        puts $out "# ------------------------------------------------------------------------------"
        puts $out ""
        puts $out $text
        puts $out ""
        puts $out [format "%-10s %6d   %s" governs [dict size $governs] [kind_text [count_kinds $governs]]]
        if {[file exists $dir/only_$index.sdc]} {
            puts $out [format "%-10s %6d   %s" reaches [dict size $reaches] [kind_text [count_kinds $reaches]]]
        }
        puts $out ""
        foreach label [lsort [dict keys $by_group]] {
            puts $out [format "  %-52s %6d" $label [dict get $by_group $label]]
        }
        puts $out "  from: [join [lsort [dict keys $starts]] {, }]"
        foreach item [lrange [lsort -index 0 $outside] 0 19] {
            lassign $item pin reason kinds
            puts $out "  OUTSIDE $pin ($reason: [join [dict keys $kinds] {, }])"
        }
        if {[llength $outside] > 20} {
            puts $out "  OUTSIDE and [expr {[llength $outside] - 20}] more endpoints"
        }
        puts $out ""
        if {[llength $outside]} {
            set first [lindex [lsort -index 0 $outside] 0]
            puts "exception_cover: $mode: exception $index (line $line) covers [llength $outside] endpoints\
                outside its set, such as [lindex $first 0] ([lindex $first 1])"
        }
        set covered [merge_changes $covered $all]
        set reached [expr {[file exists $dir/only_$index.sdc] ? [dict size $reaches] : "-"}]
        lappend summary [list $index $line $command [dict size $governs] $reached \
            [kind_text [count_kinds $all]] [llength $outside]]
        incr outside_total [llength $outside]
    }

    # Totals
    set timed 0
    dict for {pin checks} $full_checks {
        incr timed
    }
    set held  [dict create]
    dict for {pin kinds} $covered {
        foreach kind [dict keys $kinds] {
            dict incr held $kind
        }
    }
    puts $out "# ------------------------------------------------------------------------------"
    puts $out "# Summary"
    puts $out "# ------------------------------------------------------------------------------"
    puts $out ""
    puts $out [format "%-5s %-5s %-18s %8s %8s %8s   %s" exc line command governs reaches outside kinds]
    foreach row $summary {
        lassign $row index line command governs reaches kinds outside
        puts $out [format "%-5s %-5s %-18s %8s %8s %8s   %s" $index $line $command $governs $reaches $outside $kinds]
    }
    puts $out ""
    puts $out [format "%-44s %8d" "endpoints" [dict size $full_values]]
    puts $out [format "%-44s %8d" "timed endpoints" $timed]
    puts $out [format "%-44s %8d" "checks" [llength [concat {*}[dict values $full_checks]]]]
    puts $out [format "%-44s %8d" "endpoints covered by an exception" [dict size $covered]]
    foreach kind [lsort [dict keys $held]] {
        puts $out [format "%-44s %8d" "  $kind" [dict get $held $kind]]
    }
    puts $out [format "%-44s %8d" "path exceptions' reach, summed over lines" $reach_sum]
    puts $out [format "%-44s %8d" "endpoints outside their exception's groups" $outside_total]
    close $out
    file rename -force $report.part $report

    if {$outside_total} {
        fail "$mode: $outside_total endpoints outside their exception's expected set, see $report"
    }
    puts "exception_cover: $mode: [dict size $covered] endpoints covered, each in its expected set, see $report"
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

switch -- [lindex $argv 0] {
    variants {
        if {[llength $argv] != 4} {
            fail "usage: variants MODE SDC DIR"
        }
        write_variants {*}[lrange $argv 1 end]
    }
    compare {
        if {[llength $argv] != 4} {
            fail "usage: compare MODE DIR REPORT"
        }
        compare {*}[lrange $argv 1 end]
    }
    default {
        fail "unknown step '[lindex $argv 0]'"
    }
}

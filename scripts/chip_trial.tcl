# ==============================================================================
# chip_trial.tcl
# Routed block timed under a chip instance
# ==============================================================================

# Usage: sta -exit scripts/chip_trial.tcl with CHIP_NETLIST, CHIP_LIBS,
# CHIP_SPEF, CHIP_BLOCK_SDC, CHIP_CROSSINGS, CHIP_MODE, CHIP_CORNER and
# CHIP_OUT set. CHIP_INSTANCE_SDC names the instance-context file, which
# CHIP_APPLY reads with current_instance (the default) or by path prefix.
# CHIP_EXTRA_SDC holds lines that the chip adds to its own constraints.

set failures 0
set points {}

proc fail {kind point message} {
    global failures points
    incr failures
    lappend points [list $kind $point]
    if {$failures <= 400} {
        puts "chip trial: FAIL  $message"
    }
}

# Reads a file with every warning counted as a failure
proc read_checked {what args} {
    set log [file join $::out read_[incr ::reads].log]
    sta::redirect_file_begin $log
    set status [catch {{*}$args} message]
    sta::redirect_file_end
    set handle [open $log]
    set messages [read $handle]
    close $handle
    if {$status} {
        fail read $what "$what can't be read: $message"
        return
    }
    foreach line [regexp -all -line -inline {^(?:Warning|Error)\s*\d*:.*$} $messages] {
        fail read $what "$what: $line"
    }
}

if {[catch {

foreach name {CHIP_NETLIST CHIP_SPEF CHIP_BLOCK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name is not set or names no readable file"
    }
}
set mode     $::env(CHIP_MODE)
set corner   $::env(CHIP_CORNER)
set out      $::env(CHIP_OUT)
set instance_sdc [expr {[info exists ::env(CHIP_INSTANCE_SDC)] ? $::env(CHIP_INSTANCE_SDC) : ""}]
set apply    [expr {[info exists ::env(CHIP_APPLY)] ? $::env(CHIP_APPLY) : "current_instance"}]
set extra    [expr {[info exists ::env(CHIP_EXTRA_SDC)] ? $::env(CHIP_EXTRA_SDC) : ""}]
if {$apply ni {current_instance prefix}} {
    error "CHIP_APPLY is '$apply', not current_instance or prefix"
}
file mkdir $out
set reads 0
set top mayapple_cac
set instance u_cac

# ------------------------------------------------------------------------------
# Chip netlist
# ------------------------------------------------------------------------------

# The chip names its ports and clocks in its own way
set exact_names {
    pix_clk rx_pclk_pad  reg_clk apb_clk_pad  pix_rst_n rx_rst_n  reg_rst_n apb_rst_n
}
set prefixes {vin_ cam_ vout_ disp_ reg_ apb_ scan_ dft_}
set clock_names {pix_clk rx_pclk reg_clk apb_clk}

proc chip_name {name} {
    if {[dict exists $::exact_names $name]} {
        return [dict get $::exact_names $name]
    }
    foreach {from to} $::prefixes {
        if {[string match $from* $name]} {
            return $to[string range $name [string length $from] end]
        }
    }
    error "no chip name for the block port $name"
}

# The block's ports from its module header
set handle [open $::env(CHIP_NETLIST)]
set netlist_text [read $handle]
close $handle
if {![regexp -indices "module $top\\s*\\(" $netlist_text start]} {
    error "$::env(CHIP_NETLIST) has no module $top"
}
set ports {}
foreach {- direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?\\?([A-Za-z_][\w]*)\s*;} \
        [string range $netlist_text [lindex $start 0] [string first endmodule $netlist_text [lindex $start 0]]]] {
    lappend ports [list $name $direction [string trim $range]]
}
if {![llength $ports]} {
    error "no port of $top was found"
}

set chip_netlist $out/chip_top.v
set handle [open $chip_netlist w]
puts $handle "module chip_top ([join [lmap port $ports { chip_name [lindex $port 0] }] {, }]);"
foreach port $ports {
    lassign $port name direction range
    puts $handle "  $direction $range [chip_name $name];"
}
puts $handle "  $top $instance ("
puts $handle [join [lmap port $ports { string cat "    ." [lindex $port 0] ( [chip_name [lindex $port 0]] ) }] ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

foreach lib $::env(CHIP_LIBS) {
    if {![file readable $lib]} {
        error "Liberty $lib is missing"
    }
    read_checked "Liberty [file tail $lib]" read_liberty $lib
}
read_checked "block netlist" read_verilog $::env(CHIP_NETLIST)
read_checked "chip netlist" read_verilog $chip_netlist
read_checked "chip netlist" link_design chip_top
puts "chip trial: $top as $instance in chip_top, [llength $ports] ports renamed, $mode at $corner"

# ------------------------------------------------------------------------------
# Chip constraints
# ------------------------------------------------------------------------------

# The chip's own constraints are the block's clock, port and load lines put
# on its ports and clocks. Every exception and the output load limit are left
# to the instance-context file.
proc chip_ports {words} {
    set names [string trim $words "{}"]
    return "\[get_ports {[join [lmap name $names { chip_name $name }]]}\]"
}
set handle [open $::env(CHIP_BLOCK_SDC)]
set block_text [read $handle]
close $handle
set chip_lines {}
foreach line [split [string map [list "\\\n" " "] $block_text] \n] {
    if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_max_capacitance)\s} $line]} {
        continue
    }
    set start 0
    while {[regexp -indices -start $start {\[get_ports (\{[^{}]*\}|[^\s\]\[]+(?:\[[^\]]*\])?)\]} $line range words]} {
        set text [chip_ports [string range $line {*}$words]]
        set line [string replace $line {*}$range $text]
        set start [expr {[lindex $range 0] + [string length $text]}]
    }
    foreach {from to} $clock_names {
        regsub -all "(-name|-clock|get_clocks) $from\\M" $line "\\1 $to" line
        regsub -all "\\{$from\\}" $line "{$to}" line
    }
    lappend chip_lines $line
}
if {$extra ne ""} {
    lappend chip_lines "" "# Added by the chip" {*}[split $extra \n]
}
set chip_sdc $out/chip_${mode}_$corner.sdc
set handle [open $chip_sdc w]
puts $handle [join $chip_lines \n]
close $handle
read_checked "chip constraints" read_sdc $chip_sdc

# ------------------------------------------------------------------------------
# Block within its instance
# ------------------------------------------------------------------------------

if {$instance_sdc eq ""} {
    puts "chip trial: no instance-context file"
} elseif {$apply eq "current_instance"} {
    current_instance $instance
    read_checked "instance constraints" read_sdc $instance_sdc
    current_instance
    puts "chip trial: [file tail $instance_sdc] read within $instance"
} else {
    # Every name of a brace list gets the instance path in front
    set handle [open $instance_sdc]
    set text [read $handle]
    close $handle
    regsub -all -line {^(        )(\S+)( \\)$} $text "\\1$instance/\\2\\3" text
    set prefixed $out/[file rootname [file tail $instance_sdc]]_prefixed.sdc
    set handle [open $prefixed w]
    puts -nonewline $handle $text
    close $handle
    read_checked "instance constraints" read_sdc $prefixed
    puts "chip trial: [file tail $instance_sdc] read with the prefix $instance/"
}
read_checked "parasitics" read_spef -path $instance $::env(CHIP_SPEF)

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach {kind delay} {setup max hold min} {
    set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
    if {abs($slack) > 1e6} {
        fail timing - "$mode $corner: no $kind path is timed"
        continue
    }
    puts [format "chip trial: %-6s %-16s worst %-5s slack %8.3f ns" $mode $corner $kind $slack]
    foreach end [find_timing_paths -path_delay $delay -slack_max -0.0 -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        if {[$end slack] >= 0} { continue }
        fail $kind [get_full_name [$end pin]] [format "%s %s: %s slack %.3f ns at %s" $mode $corner $kind \
            [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
    }
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every capture point of the block's crossings must still be timed from the
# block's launch registers or inputs, within the bound that the handshake
# needs. A chip that cuts the two clocks apart leaves them untimed.
set crossings [dict create]
foreach file $::env(CHIP_CROSSINGS) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        lassign [split $line \t] kind from to name
        if {$kind in {launch capture entry entry_capture}} {
            dict lappend crossings [list $from $to $kind] $instance/$name
        }
    }
    close $handle
}
dict for {key names} $crossings {
    lassign $key from to kind
    if {$kind ni {capture entry_capture}} { continue }
    set start_kind [expr {$kind eq "capture" ? "launch" : "entry"}]
    if {![dict exists $crossings [list $from $to $start_kind]]} {
        error "the crossing from $from to $to has capture points and no $start_kind points"
    }
    set starts [dict get $crossings [list $from $to $start_kind]]
    set option [expr {$kind eq "capture" ? "-from" : "-through"}]
    set start_objects [expr {$kind eq "capture" ? [get_cells $starts] : [get_pins $starts]}]
    set reached [dict create]
    foreach end [find_timing_paths $option $start_objects -to [get_pins $names] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {abs([$end slack]) < 1e6} {
            dict set reached [get_full_name [$end pin]] 1
        }
    }
    foreach name $names {
        if {![dict exists $reached $name]} {
            fail bound $name "$mode $corner: $name is not timed from the $from side of the block"
        }
    }
    puts "chip trial: $from to $to, [dict size $reached] of [llength $names] capture points timed ($kind)"
}

# ------------------------------------------------------------------------------
# Output loads
# ------------------------------------------------------------------------------

# The timer takes set_max_capacitance on a pin without checking it, so the
# limits that the instance-context file states are read from its text and
# checked here against the load at each output driver
set limits [dict create]
set load_rows {}
if {$instance_sdc ne ""} {
    set handle [open $instance_sdc]
    set text [string map [list "\\\n" " "] [read $handle]]
    foreach {- limit pin} [regexp -all -inline -line {^set_max_capacitance\s+(\S+)\s+\[get_pins \{\s*(\S+)\s*\}\]} $text] {
        dict set limits $instance/$pin $limit
    }
    close $handle
}
set drivers [dict create]
foreach file $::env(CHIP_CROSSINGS) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        lassign [split $line \t] kind port - driver
        if {$kind eq "output"} {
            dict set drivers $port $instance/$driver
        }
    }
    close $handle
}
if {![dict size $drivers]} {
    error "$::env(CHIP_CROSSINGS) names no output driver"
}
set scene [sta::cmd_scene]
set checked 0
dict for {port driver} $drivers {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
        fail load $driver "$mode $corner: the driver $driver of $port is not in the netlist"
        continue
    }
    if {![dict exists $limits $driver]} {
        fail load $driver "$mode $corner: no load limit at $driver, which drives $port"
        continue
    }
    set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
    set limit [dict get $limits $driver]
    incr checked
    if {$load > $limit + 1e-6} {
        fail load $driver [format "%s %s: %s carries %.4f pF, above its limit of %s pF" $mode $corner $driver $load $limit]
    }
    lappend load_rows [format "%s\t%s\t%.4f\t%s" $port $driver $load $limit]
}
set handle [open [file join $out loads_${mode}_$corner.txt] w]
puts $handle [join $load_rows \n]
close $handle
puts "chip trial: $checked output drivers within their stated load limit"

} message]} {
    fail error - "error: $message"
}

set handle [open [file join $out failures_${mode}_$corner.txt] w]
foreach point $points {
    puts $handle [join $point \t]
}
close $handle
if {$failures > 0} {
    puts "chip trial: $failures failures"
    puts "chip trial: FAIL"
    exit 1
}
puts "chip trial: PASS"

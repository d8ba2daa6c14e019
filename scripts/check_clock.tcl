# ==============================================================================
# check_clock.tcl
# Pixel-clock insertion delay, skew and trunk layers
# ==============================================================================

# Usage: router -exit scripts/check_clock.tcl
# with CHECK_DEF, CHECK_LEFS, CHECK_LIBS, CHECK_SDC, CHECK_RULES, CHECK_RC,
# CHECK_EXTRACTION and CHECK_C_SCALE set. Exits 1 when a target is missed.
#
# The figures are those of the slow corner as sign-off defines it: the slow
# Liberty, the mode's 5% derates, and wire capacitance at CHECK_C_SCALE
# (1.12) times the extraction rules' nominal value. A routed layout is
# extracted by the router, whose extraction counts the metal fill, and must
# hold that fill; an unrouted one is timed on its global routes with the
# platform's layer values scaled alike, and has no fill yet.

set clock_port       pix_clk
set clock_gate       sg13g2_slgcp_1
set max_insertion_ns 2.7
set max_skew_ns      0.6
set min_trunk_share  0.95

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_RULES)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Nets from the port through buffers, inverters and the clock input of gates;
# every other load is a sink
proc clock_buffer {master} {
    return [regexp {_(buf|inv)_\d+$} [$master getName]]
}

# Each sink is also labelled with the last net of the trunk chain above it
set nets  {}
set sinks {}
set trunk {}
set front [list [[$block findBTerm $clock_port] getNet]]
set label [dict create]
while {[llength $front]} {
    set next {}
    foreach net $front {
        lappend nets $net
        if {[regexp {^clock_trunk_[a-z_]+_\d+$} [$net getName]] || ![dict exists $label $net]} {
            dict set label $net [$net getName]
        }
        set only_tree 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[clock_buffer $master] || [$master getName] eq $clock_gate && [[$iterm getMTerm] getName] eq "CLK"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                        dict set label [$output getNet] [dict get $label $net]
                    }
                }
            } else {
                lappend sinks $iterm
                dict set sink_label $iterm [dict get $label $net]
                set only_tree 0
            }
        }
        if {$only_tree} {
            lappend trunk $net
        }
    }
    set front $next
}
set macro_sinks 0
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macro_sinks
    }
}
puts "clock: $clock_port has [llength $nets] nets, [llength $trunk] of them trunk, and [llength $sinks] sinks ($macro_sinks macro clock pins)"

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

set routed 0
foreach net $trunk {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Length of each routed segment by layer, path by path
proc wire_lengths {net lengths_name} {
    upvar $lengths_name lengths
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set previous ""
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set previous ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous ne ""} {
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                }
                set previous $point
            }
            6 - 7 {
                set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
            }
            12 {
                break
            }
        }
    }
}

# Global-route length by layer, for a layout that is not yet routed: a guide
# runs from the centre of its first gcell to that of its last, so a guide of
# one gcell, which only lands a via, has none
proc guide_lengths {net lengths_name} {
    upvar $lengths_name lengths
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        set along  [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
        set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dy] : [$box dx]}]
        dict incr lengths [$layer getName] [expr {max(0, $along - $across)}]
    }
}

set c_scale $::env(CHECK_C_SCALE)
if {![string is double -strict $c_scale] || $c_scale < 1.0} {
    error "clock: CHECK_C_SCALE '$c_scale' is not a capacitance scale of the slow corner"
}
if {$routed} {
    set fills [llength [$block getFills]]
    if {$fills == 0} {
        puts "clock: metal_fill       none in a routed layout FAIL"
        puts "clock: FAIL"
        exit 1
    }
    puts "clock: routed layout, wire from the routes, parasitics extracted with $fills fill shapes"
    extract_parasitics -ext_model_file $::env(CHECK_EXTRACTION)
} else {
    # The platform's layer values, capacitance scaled as at the slow corner
    set handle [open $::env(CHECK_RC)]
    set rc_lines [split [read $handle] "\n"]
    close $handle
    set scaled 0
    foreach line $rc_lines {
        if {[regexp {^\s*set_(layer|wire)_rc\s} $line]} {
            if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
                set line "$head[expr {$value * $c_scale}]$tail"
                incr scaled
            }
            eval $line
        }
    }
    if {$scaled == 0} {
        error "clock: no capacitance to scale in $::env(CHECK_RC)"
    }
    # No wires yet: the layout is routed globally in this session alone, with
    # clock nets held to the trunk layers, and timed on those routes
    puts "clock: unrouted layout, wire from a global route of this session"
    set_routing_layers -signal $::env(CHECK_SIGNAL_LAYERS) -clock [join $rule_clock_trunk_layers -]
    global_route -allow_congestion
}

set lengths [dict create]
foreach net $trunk {
    if {$routed} {
        wire_lengths $net lengths
    } else {
        guide_lengths $net lengths
    }
}
set total 0
set on_trunk_layers 0
dict for {layer length} $lengths {
    incr total $length
    if {$layer in $rule_clock_trunk_layers} {
        incr on_trunk_layers $length
    }
    puts [format "clock: trunk wire on %-9s %10.1f um" $layer [expr {$length / double($units)}]]
}
set share [expr {$total > 0 ? $on_trunk_layers / double($total) : 0.0}]

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------

# The extracted parasitics are taken through a SPEF file, because the
# extractor annotates no timing net whose name holds escaped characters
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$routed} {
    set spef [file join [file dirname $::env(CHECK_DEF)] [file rootname [file tail $::env(CHECK_DEF)]]_clock.spef]
    write_spef $spef
    # The extraction writes capacitance in pF; the unit is scaled, as the
    # sign-off does for its slow corner
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
        error "clock: $spef has no single '*C_UNIT 1 PF' line"
    }
    set handle [open $spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $c_scale PF"]
    close $handle
    puts "clock: capacitance at $c_scale times the extraction rules' value"
    read_spef $spef
} else {
    estimate_parasitics -global_routing
}
sta::find_timing_cmd 1

# Every sink is clocked on the rising edge. The late arrival takes the late
# derate and the early one the early derate, so skew counts both.
set late  ""
set early ""
set count 0
set table [dict create]
foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set max_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set min_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$max_path eq "NULL" || $min_path eq "NULL"} {
        puts "clock: no arrival at $name"
        continue
    }
    incr count
    set max_arrival [expr {[$max_path arrival] * 1e9}]
    set min_arrival [expr {[$min_path arrival] * 1e9}]
    dict lappend table [dict get $sink_label $iterm] [list $min_arrival $max_arrival]
    if {$late eq "" || $max_arrival > [lindex $late 0]} {
        set late [list $max_arrival $name]
    }
    if {$early eq "" || $min_arrival < [lindex $early 0]} {
        set early [list $min_arrival $name]
    }
}
# Arrivals by the trunk tap above the sinks
dict for {tap arrivals} $table {
    set low  [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
    set high [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
    puts [format "clock: tap %-32s %5d sinks, %.3f to %.3f ns" $tap [llength $arrivals] $low $high]
}
set insertion [lindex $late 0]
set skew [expr {[lindex $late 0] - [lindex $early 0]}]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set failures 0
proc judge {what value limit kind format} {
    global failures
    set pass [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
    puts [format "clock: %-16s $format (%s $format) %s" $what $value [expr {$kind eq "max" ? "at most" : "at least"}] $limit \
        [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr failures
    }
}
puts [format "clock: latest  %.3f ns at %s" {*}$late]
puts [format "clock: earliest %.3f ns at %s" {*}$early]
if {$count != [llength $sinks]} {
    puts "clock: [expr {[llength $sinks] - $count}] sinks without an arrival"
    incr failures
}
judge insertion_ns $insertion $max_insertion_ns max %.3f
judge skew_ns $skew $max_skew_ns max %.3f
judge trunk_share $share $min_trunk_share min %.3f

if {$failures > 0} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"

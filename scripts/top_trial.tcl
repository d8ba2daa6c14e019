# ==============================================================================
# top_trial.tcl
# Mayapple-CAC placed, supplied and timed in a trial top
# ==============================================================================

# Usage: openroad -exit scripts/top_trial.tcl with TRIAL_TECH_LEF, TRIAL_ABSTRACT,
# TRIAL_MODELS (one Liberty model a corner), TRIAL_SDC (the hand-off
# constraints of TRIAL_MODE at the models' corner), TRIAL_MODE,
# TRIAL_PINS, TRIAL_RULES and TRIAL_OUT set; TRIAL_ORIENT is R0 or MY.
# With TRIAL_NETLIST set, the routed netlist is timed flat in place of the
# model, with TRIAL_LEFS, TRIAL_LIBS (the kit's Liberty of one corner),
# TRIAL_SPEF, TRIAL_CORNER, TRIAL_SDC, TRIAL_MODE and TRIAL_OUT.
# Exits 1 on a view that can't be read, a pin off its place, an unconstrained
# port, a negative slack or any error. Every hold failure is listed in
# TRIAL_OUT/hold_failures_MODE.txt, and with TRIAL_HOLD_MARGIN (ns) every
# hold slack below that margin too.

set failures 0

proc fail {message} {
    global failures
    incr failures
    if {$failures <= 400} {
        puts "trial: FAIL  $message"
    }
}

proc um {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}

# Reads a view with every warning counted as a failure, because a view that
# reads only in part would time or place nothing of what it leaves out. The
# block's constraints name the block as current design, which the trial top
# stands in for with the same ports, so that warning alone is let pass.
proc read_view {what args} {
    utl::teeStringBegin
    set status [catch {{*}$args} message]
    set messages [utl::teeStringEnd]
    if {$status} {
        fail "$what can't be read: $message"
        return 0
    }
    set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-0347\]}]
    foreach warning $warnings {
        fail "$what: $warning"
    }
    return [expr {[llength $warnings] == 0}]
}

if {[catch {

set view [expr {[info exists ::env(TRIAL_NETLIST)] ? "netlist" : "model"}]
set needed [dict get {
    model   {TRIAL_TECH_LEF TRIAL_ABSTRACT TRIAL_SDC TRIAL_PINS TRIAL_RULES}
    netlist {TRIAL_NETLIST TRIAL_SPEF TRIAL_SDC}
} $view]
foreach name $needed {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name is not set or names no readable file"
    }
}
set mode   $::env(TRIAL_MODE)
set out    $::env(TRIAL_OUT)
file mkdir $out

if {$view eq "netlist"} {

# ------------------------------------------------------------------------------
# Routed netlist
# ------------------------------------------------------------------------------

# The block's routed netlist, flat, with the kit's Liberty of one corner. The
# parasitics are read after the constraints, so that the loads of the
# constraints reach the wires.
foreach lef $::env(TRIAL_LEFS) {
    read_view "LEF [file tail $lef]" read_lef $lef
}
set corners [list $::env(TRIAL_CORNER)]
define_corners {*}$corners
foreach lib $::env(TRIAL_LIBS) {
    if {![file readable $lib]} {
        error "Liberty $lib is missing"
    }
    read_view "Liberty [file tail $lib]" read_liberty -corner $corners $lib
}
read_view "routed netlist" read_verilog $::env(TRIAL_NETLIST)
read_view "routed netlist" link_design mayapple_cac
puts "trial: routed netlist of [llength [get_cells *]] cells at $corners"

} else {

set models $::env(TRIAL_MODELS)
set orient [expr {[info exists ::env(TRIAL_ORIENT)] ? $::env(TRIAL_ORIENT) : "R0"}]
if {$orient ni {R0 MY}} {
    error "TRIAL_ORIENT is $orient, not R0 or MY"
}
if {[llength $models] == 0} {
    error "TRIAL_MODELS names no model"
}
source $::env(TRIAL_RULES)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_view "technology LEF" read_lef $::env(TRIAL_TECH_LEF)
read_view "abstract" read_lef $::env(TRIAL_ABSTRACT)

set corners {}
foreach model $models {
    lappend corners [file rootname [file tail $model]]
}
define_corners {*}$corners
foreach model $models corner $corners {
    if {![file readable $model]} {
        error "model $model is missing"
    }
    read_view "model $corner" read_liberty -corner $corner $model
}

set db     [ord::get_db]
set tech   [$db getTech]
set units  [$tech getDbUnitsPerMicron]
set master ""
foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
        if {[$candidate getType] eq "BLOCK"} { set master $candidate }
    }
}
if {$master eq ""} {
    error "no block in $::env(TRIAL_ABSTRACT)"
}
set block_name [$master getName]

# ------------------------------------------------------------------------------
# Top netlist
# ------------------------------------------------------------------------------

# The top's ports carry the block's port names, so that the block's
# constraints apply to them as they stand
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    dict lappend buses $name $index
}
set ports {}
set declarations {}
set connections {}
dict for {name indices} $buses {
    set direction [dict get $directions $name]
    if {$direction eq "inout"} { set direction inout }
    if {[lindex $indices 0] eq ""} {
        lappend declarations "  $direction $name;"
    } else {
        set indices [lsort -integer $indices]
        lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    }
    lappend ports $name
    lappend connections "    .$name\($name\)"
}
set netlist $out/chip_top.v
set handle [open $netlist w]
puts $handle "module chip_top ([join $ports {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $block_name u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design chip_top
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The chip's reserved tracks count from its own origin, so the block's origin
# lies on a whole reserved pitch in y and on the Metal2 pitch in x
set width  [$master getWidth]
set height [$master getHeight]
set period [expr {round($rule_reserved_pitch * $units)}]
set first  [expr {round($rule_reserved_first * $units)}]
set column [[$tech findLayer Metal2] getPitchX]
set origin_x [expr {250 * $column}]
set origin_y [expr {72 * $period}]
set margin   [expr {round(200.0 * $units)}]
set die_x [expr {$origin_x + $width + $margin}]
set die_y [expr {$origin_y + $height + $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
$block setCoreArea [odb::new_Rect $column $period [expr {$die_x - $column}] [expr {$die_y - $period}]]

set inst [$block findInst u_block]
place_inst -name u_block -location [list [um $origin_x] [um $origin_y]] -orientation $orient -status FIRM
set box [$inst getBBox]
if {[$box xMin] != $origin_x || [$box yMin] != $origin_y || [$inst getOrient] ne $orient} {
    fail "u_block is at ([um [$box xMin]] [um [$box yMin]]) [$inst getOrient],\
          not ([um $origin_x] [um $origin_y]) $orient"
}
puts "trial: $block_name placed $orient at ([um $origin_x] [um $origin_y]) in a\
      [um [[$block getDieArea] dx]] x [um [[$block getDieArea] dy]] um die"

# Block coordinates to chip coordinates
proc to_chip {x y} {
    global origin_x origin_y width orient
    if {$orient eq "MY"} { set x [expr {$width - $x}] }
    return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
}

# The block's open Metal5 tracks, the gaps between its obstructions, must lie
# on the chip's reserved grid
set bands {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $rule_reserved_layer} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
set gaps 0
set off_grid 0
for {set i 0} {$i < [llength $bands] - 1} {incr i} {
    set low  [lindex $bands $i 1]
    set high [lindex $bands [expr {$i + 1}] 0]
    if {$high <= $low} { continue }
    incr gaps
    set centre [lindex [to_chip 0 [expr {($low + $high) / 2}]] 1]
    if {($centre - $first) % $period != 0} {
        incr off_grid
        if {$off_grid <= 5} {
            fail "the block's open track at chip y = [um $centre] is off the chip's reserved grid"
        }
    }
}
if {$gaps == 0} {
    fail "the abstract has no open track on $rule_reserved_layer"
}
puts "trial: $gaps open $rule_reserved_layer tracks of the block inside the die, $off_grid off the chip's grid"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each pin where the pin order puts it, seen from the chip. A mirrored block
# has its west pins on the east and counts its south pins from the east.
set tolerance [expr {round(0.005 * $units)}]
set handle [open $::env(TRIAL_PINS)]
set rows 0
set misplaced 0
while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} { continue }
    if {[llength $line] != 6} {
        error "unreadable pin order line: $line"
    }
    lassign $line name edge layer order pitch offset
    incr rows
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        fail "$name of the pin order is not a pin of u_block"
        continue
    }
    set along [expr {round($offset * $units)}]
    switch $edge {
        west  { lassign [to_chip 0 $along] x y }
        east  { lassign [to_chip $width $along] x y }
        south { lassign [to_chip $along 0] x y }
        north { lassign [to_chip $along $height] x y }
    }
    set found 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne $layer} { continue }
            lassign [to_chip [$geometry xMin] [$geometry yMin]] x1 y1
            lassign [to_chip [$geometry xMax] [$geometry yMax]] x2 y2
            lassign [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] x1 x2
            if {$edge in {west east}} {
                set hit [expr {$x1 <= $x && $x2 >= $x && abs(($y1 + $y2) / 2.0 - $y) <= $tolerance}]
            } else {
                set hit [expr {$y1 <= $y && $y2 >= $y && abs(($x1 + $x2) / 2.0 - $x) <= $tolerance}]
            }
            if {$hit} { set found 1 }
        }
    }
    if {!$found} {
        incr misplaced
        fail "$name has no $layer shape at chip ([um $x] [um $y]), where the pin order puts it"
    }
}
close $handle
set signals [llength [lsearch -all -inline -not -regexp \
    [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]]
if {$rows != $signals} {
    fail "the pin order has $rows rows for $signals signal pins"
}
puts "trial: $rows pins of the pin order, $misplaced off their place"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach {net type} {VDD POWER VSS GROUND} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType $type
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        fail "u_block/$net is not on the chip's $net"
    }
}

# The chip's TopMetal2 grid across the block's TopMetal1 stripes
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -pitch 40.0 -offset 20.0 -starts_with POWER
define_pdn_grid -macro -name block -instances u_block -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Every stripe of the block gets vias from the grid
foreach net {VDD VSS} {
    set vias [list]
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} { lappend vias [$wire getViaXY] }
        }
    }
    set stripes 0
    set bare 0
    foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            incr stripes
            lassign [to_chip [$geometry xMin] [$geometry yMin]] x1 y1
            lassign [to_chip [$geometry xMax] [$geometry yMax]] x2 y2
            lassign [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] x1 x2
            set count 0
            foreach via $vias {
                lassign $via x y
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { incr count }
            }
            if {$count == 0} { incr bare }
        }
    }
    puts "trial: $net [llength $vias] vias from TopMetal2, $stripes block stripes, $bare without a via"
    if {$stripes == 0 || $bare > 0} {
        fail "$net: $bare of $stripes block stripes get no via from the chip's grid"
    }
}

}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The hand-off constraints must stand alone as plain SDC, so a line that
# sources a file, is no SDC command, names a variable or brackets anything
# but an object query fails before they are read. A brace list is taken as
# it stands, since a name in it such as u_regif.state[0]$_DFFE_PN0P_ is
# never substituted.
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty
    set_disable_timing set_driving_cell set_false_path set_input_delay
    set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay
    set_propagated_clock set_timing_derate set_units
}
set sdc_queries {get_ports get_pins get_cells get_clocks all_inputs all_outputs all_clocks}
set handle [open $::env(TRIAL_SDC)]
set sdc_text [read $handle]
close $handle
set plain 0
foreach line [split [string map [list "\\\n" " "] $sdc_text] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    regsub -all {\{[^{}]*\}} $line {{}} unbraced
    if {[regexp {^source\s} $line]} {
        fail "$mode constraints source a file: $line"
        continue
    }
    set others {}
    foreach query [regexp -all -inline {\[[A-Za-z_]\w*} $unbraced] {
        if {[string range $query 1 end] ni $sdc_queries} {
            lappend others $query
        }
    }
    regexp {^(\S+)} $line -> command
    if {$command ni $sdc_commands || [string first "\$" $unbraced] >= 0 || [llength $others]} {
        fail "$mode constraints are not plain SDC: $line"
        continue
    }
    incr plain
}
puts "trial: $plain plain SDC lines in [file tail $::env(TRIAL_SDC)]"
read_view "$mode constraints" read_sdc $::env(TRIAL_SDC)
if {$view eq "netlist"} {
    read_view "parasitics" read_spef $::env(TRIAL_SPEF)
}

# Every input is a clock, has an input delay or is held constant, and every
# output has an output delay
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints > $out/check_setup_$mode.txt
set handle [open $out/check_setup_$mode.txt]
set setup_text [read $handle]
close $handle
# An input of the block that check_setup lists as an unconstrained endpoint
# stands for the port of the same name
set listed [lmap line [regexp -all -line -inline {^\s+\S+\s*$} $setup_text] {string trim $line}]
set listed [lsort -unique [lmap name $listed {regsub {^u_block/} $name ""}]]
set unconstrained 0
set constant 0
foreach name $listed {
    set port [get_ports -quiet $name]
    if {$port ne "" && [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        incr constant
        continue
    }
    incr unconstrained
    fail "$mode: port $name is not constrained"
}
puts "trial: $mode constraints leave $unconstrained ports unconstrained, $constant held constant"

# A port that misses its budget through the model fails the trial too
foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
        set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e9}]
        if {$slack > 1e6} {
            fail "$mode $corner: no $kind path is timed"
            continue
        }
        puts [format "trial: %-6s %-28s worst %-5s slack %7.3f ns" $mode $corner $kind $slack]
        if {$slack < 0} {
            fail "$mode $corner: $kind slack [format %.3f $slack] ns"
        }
    }
    report_checks -scenes $corner -path_delay min_max -format end -group_path_count 5 > $out/checks_${mode}_$corner.txt
}

# Every endpoint that misses hold, for the cases that expect such misses
set hold_margin [expr {[info exists ::env(TRIAL_HOLD_MARGIN)] ? $::env(TRIAL_HOLD_MARGIN) : 0.0}]
set handle [open $out/hold_failures_$mode.txt w]
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    puts $handle [format "%s\t%.4f" [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
}
close $handle

} message]} {
    fail "error: $message"
}

if {$failures > 0} {
    puts "trial: $failures failures"
    puts "trial: FAIL"
    exit 1
}
puts "trial: PASS"

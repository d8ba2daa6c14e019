# ==============================================================================
# top_route_trial.tcl
# Chip nets routed to the block and across it
# ==============================================================================

# Usage: run by the router with TRIAL_TECH_LEF, TRIAL_ABSTRACT, TRIAL_RULES and
# TRIAL_OUT set. Exits 1 on a net left open, a router violation, or a chip
# net that does not cross the block on a reserved track.

set failures 0

proc fail {message} {
    global failures
    incr failures
    if {$failures <= 50} {
        puts "route trial: FAIL  $message"
    }
}

proc um {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}

if {[catch {

foreach name {TRIAL_TECH_LEF TRIAL_ABSTRACT TRIAL_RULES} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name is not set or names no readable file"
    }
}
set out $::env(TRIAL_OUT)
file mkdir $out
source $::env(TRIAL_RULES)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_ABSTRACT)

set db    [ord::get_db]
set tech  [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master ""
foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
        if {[$candidate getType] eq "BLOCK"} { set master $candidate }
    }
}
if {$master eq ""} {
    error "no block in $::env(TRIAL_ABSTRACT)"
}

# ------------------------------------------------------------------------------
# Top netlist
# ------------------------------------------------------------------------------

# Every signal pin of the block goes to a chip port of its name, and one chip
# net runs from the west edge to the east edge over the block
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
set ports {cross_west cross_east}
set declarations {"  input cross_west;" "  output cross_east;" "  assign cross_east = cross_west;"}
set connections {}
dict for {name indices} $buses {
    set direction [dict get $directions $name]
    if {[lindex $indices 0] eq ""} {
        lappend declarations "  $direction $name;"
    } else {
        set indices [lsort -integer $indices]
        lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    }
    lappend ports $name
    lappend connections "    .$name\($name\)"
}
set netlist $out/chip_route.v
set handle [open $netlist w]
puts $handle "module chip_route ([join $ports {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  [$master getName] u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design chip_route
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die leaves 120 um around the block and no room to pass it on Metal5
# except over it: the crossing net's pins stand at the height of a reserved
# track in the block's middle
set width  [$master getWidth]
set height [$master getHeight]
set period [expr {round($rule_reserved_pitch * $units)}]
set first  [expr {round($rule_reserved_first * $units)}]
set column [[$tech findLayer Metal2] getPitchX]
set origin_x [expr {250 * $column}]
set origin_y [expr {72 * $period}]
set die_x [expr {2 * $origin_x + $width}]
set die_y [expr {2 * $origin_y + $height}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
$block setCoreArea [odb::new_Rect $column $period [expr {$die_x - $column}] [expr {$die_y - $period}]]
place_inst -name u_block -location [list [um $origin_x] [um $origin_y]] -orientation R0 -status FIRM
make_tracks

set track_y [expr {$origin_y + $first + ($height / 2 / $period) * $period}]
set wire    [expr {round($rule_reserved_wire_width * $units)}]
set pin_size [list [um [expr {2 * $wire}]] [um $wire]]
place_pin -pin_name cross_west -layer $rule_reserved_layer -location [list [um $wire] [um $track_y]] \
    -pin_size $pin_size
place_pin -pin_name cross_east -layer $rule_reserved_layer -location [list [um [expr {$die_x - $wire}]] [um $track_y]] \
    -pin_size $pin_size
place_pins -hor_layers Metal3 -ver_layers Metal2

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Metal2 to Metal5 only, so that the crossing net can pass the block on its
# reserved tracks alone
set_routing_layers -signal Metal2-$rule_reserved_layer
global_route
detailed_route -output_drc $out/route_drc.rpt
set handle [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations > 0} {
    fail "$violations router violations, see $out/route_drc.rpt"
}

set open 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} {
        incr open
        fail "[$net getName] is not routed"
    } else {
        incr routed
    }
}
puts "route trial: $routed nets routed, $open open, $violations router violations"

# The crossing net keeps to one Metal5 track over the whole block
set net [$block findNet cross_west]
set crossing ""
set decoder [odb::new_dbWireDecoder]
$decoder begin [$net getWire]
set layer ""
set previous ""
while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} { break }
    if {$opcode in {0 1 2 3}} {
        set layer [[$decoder getLayer] getName]
        set previous ""
    } elseif {$opcode in {4 5}} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $layer eq $rule_reserved_layer} {
            lassign $previous x1 y1
            lassign $point x2 y2
            if {$y1 == $y2 && $y1 > $origin_y && $y1 < $origin_y + $height
                    && min($x1, $x2) <= $origin_x && max($x1, $x2) >= $origin_x + $width} {
                set crossing $y1
            }
        }
        set previous $point
    } elseif {$opcode in {6 7}} {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
}
if {$crossing eq ""} {
    fail "cross_west does not cross the block on one $rule_reserved_layer track"
} elseif {($crossing - $origin_y - $first) % $period != 0} {
    fail "cross_west crosses the block at y = [um $crossing], off the reserved tracks"
} else {
    puts "route trial: cross_west crosses the block on $rule_reserved_layer at chip y = [um $crossing]\
          (block y = [um [expr {$crossing - $origin_y}]])"
}
write_def $out/chip_route.def

} message]} {
    fail "error: $message"
}

if {$failures > 0} {
    puts "route trial: $failures failures"
    puts "route trial: FAIL"
    exit 1
}
puts "route trial: PASS"

# ==============================================================================
# eco.tcl
# Mayapple-CAC revision B from spare cells, metal only
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes final
set block [ord::get_db_block]
set eco_out [flow_env ECO_OUT $flow_root/build/eco/flow]
file mkdir $eco_out

# The router records from here which nets change
global_route -start_incremental

proc inst_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc q_net {pattern} {
    return [[[inst_of $pattern] findITerm Q] getNet]
}

set touched {}
set gates {}
set eco_added [dict create]
set eco_removed [dict create]
proc use {result} {
    lassign $result gate nets
    lappend ::gates $gate
    lappend ::touched {*}$nets
    puts "eco: [$gate getName] ([[$gate getMaster] getName]) takes [llength $nets] nets"
}

# ------------------------------------------------------------------------------
# Mode 3 holds the active model
# ------------------------------------------------------------------------------

# The active set's clock gate is enabled by the model load unless the mode
# register holds 3
set mode_1 [[q_net {u_regs.cfg_mode\[1\]$*}] getName]
set mode_0 [[q_net {u_regs.cfg_mode\[0\]$*}] getName]
set gate_enable [[inst_of u_regs.u_active_gate.u_cell] findITerm GATE]
set load_net [$gate_enable getNet]
foreach iterm [$load_net getITerms] {
    if {[$iterm isOutputSignal] && ![string match *model_load* [[$iterm getInst] getName]]} {
        error "eco: the active set's clock gate is enabled by [[$iterm getInst] getName]"
    }
}
use [flow_eco_gate sg13g2_nand2_1 [dict create A $mode_1 B $mode_0] "" eco_mode_not_hold $spare_prefix $gate_enable]
use [flow_eco_gate sg13g2_and2_1 [dict create A [$load_net getName] B eco_mode_not_hold] $gate_enable \
    eco_active_enable $spare_prefix]

# ------------------------------------------------------------------------------
# ID reads 0x4341_4302
# ------------------------------------------------------------------------------

# The register file's decode of the ID address, found by its value over the
# eight address bits, clears read data bit 0 and sets bit 1. Bit 0's load
# takes the data only while the access is valid and not to the ID. Bit 1
# takes a high tie at the ID address through a multiplexer.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [[q_net [format {u_regif.acc_addr\[%d\]$*} $bit]] getName]
}
set values [flow_eco_values $address]
set not_id [lindex [flow_eco_nets_of $values [expr {((1 << 256) - 1) ^ 1}] u_regs.] 0]
if {$not_id eq ""} {
    error "eco: no decode of the ID address in the register file"
}
puts "eco: ID address decoded, inverted, on $not_id"

set data_0 [flow_eco_data_pin [inst_of {u_regif.read_data\[0\]$*}] u_regs.]
set valid_0 [flow_eco_partner $data_0]
use [flow_eco_gate sg13g2_and2_1 [dict create A [[$valid_0 getNet] getName] B $not_id] $valid_0 \
    eco_read_valid_0 $spare_prefix]
set data_1 [flow_eco_data_pin [inst_of {u_regif.read_data\[1\]$*}] u_regs.]
use [flow_eco_gate sg13g2_mux2_1 [dict create A0 tie_high A1 [[$data_1 getNet] getName] S $not_id] $data_1 \
    eco_read_data_1 $spare_prefix]

# ------------------------------------------------------------------------------
# Routes of the changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again on the
# lower layers alone. The router moves other nets out of its way, and once
# moved one that had only lower wires took Metal4, so every other net is
# held as fixed metal. Held wires then shut in a spare's pins, so the nets
# with lower wires alone near the changed cells are routed again as well,
# except clock nets, whose wires stay as the tree was balanced.
set layers [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set upper [lsort [split [exec python3 $flow_root/scripts/route_layers.py $flow_out/final.def [join $layers ,] \
    {*}$eco_held_layers 2>@ stderr] \n]]

proc eco_route {changed cells report} {
    set block [ord::get_db_block]
    set margin [flow_dbu $::eco_release_margin]
    set windows {}
    foreach cell $cells {
        set box [$cell getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set released {}
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} {
            continue
        }
        set near 0
        if {[$net getSigType] ne "CLOCK" && [lsearch -sorted $::upper [$net getName]] < 0} {
            set box [[$net getWire] getBBox]
            foreach window $windows {
                lassign $window x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            lappend released [$net getName]
        } else {
            $net setWireType FIXED
            incr held
        }
    }
    puts "eco: [llength $changed] nets changed, [llength $released] beside them routed again, $held held"
    set rerouted [lsort [concat $changed $released]]
    foreach name $rerouted {
        set net [$block findNet $name]
        puts [format "eco: net %-28s %2d pins%s" $name [llength [$net getITerms]] \
            [expr {[lsearch -sorted $::upper $name] >= 0 ? ", had wires on [join $::eco_held_layers {, }]" : ""}]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    flow_hook_net_layers $rerouted [join $::eco_layers -]
    global_route -end_incremental
    detailed_route -output_drc $report \
        -bottom_routing_layer [lindex $::flow_signal_layers 0] -top_routing_layer $::route_top_layer -verbose 1
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWireType] eq "FIXED"} {
            $net setWireType ROUTED
        }
    }
    return $rerouted
}

# Cells beside which the routes change: the spares and the loads they drive
proc eco_cells {gates} {
    set cells {}
    foreach gate $gates {
        lappend cells $gate
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    lappend cells [$other getInst]
                }
            }
        }
    }
    return $cells
}

set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $eco_fill_layers} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "eco: $removed fill shapes taken out of [join $eco_fill_layers {, }]"
puts "eco: [llength $gates] spare gates used"

# A changed net with wires on the held layers that lost one pin keeps its
# wires but those on the lower layers that lead to that pin alone. Its new
# pins are routed on a net of their own to a pin where the cut ends, which
# is then merged into it. The shapes at the cut's end are set aside
# meanwhile, so that the router sees the pin free.
set touched [lsort -unique $touched]
set kept [dict create]
foreach name $touched {
    if {[lsearch -sorted $upper $name] < 0 || ![dict exists $eco_removed $name]} {
        continue
    }
    set boxes [dict get $eco_removed $name]
    if {[llength $boxes] != 1} {
        continue
    }
    if {[catch {exec python3 $flow_root/scripts/eco_cut.py $flow_out/final.def $name {*}[lindex $boxes 0] \
        [join $layers ,] {*}$eco_held_layers} lines]} {
        puts "eco: $name routed again whole, the cut found no end: $lines"
        continue
    }
    set keep {}
    set aside {}
    set cut 0
    foreach line [split $lines \n] {
        if {[regexp {^end (\S+) (\S+) (\S+)$} $line -> end_layer end_x end_y]} {
            continue
        }
        regexp {^(keep|cut) (.*)$} $line -> verdict statement
        if {$verdict eq "cut"} {
            incr cut
        } else {
            lappend keep $statement
        }
    }
    set pin_box {}
    foreach statement $keep {
        set words [regexp -all -inline {\S+} [string map {( " " ) " "} $statement]]
        lassign $words layer x y
        if {$layer ne $end_layer || $x != $end_x || $y != $end_y || [llength $words] == 5} {
            continue
        }
        lappend aside $statement
        if {[lindex $words 3] eq "RECT"} {
            lassign [lrange $words 4 end] dx1 dy1 dx2 dy2
            lappend pin_box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        } else {
            foreach via_box [[[ord::get_db_tech] findVia [lindex $words 3]] getBoxes] {
                if {[[$via_box getTechLayer] getName] eq $end_layer} {
                    lappend pin_box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                }
            }
        }
    }
    if {![llength $pin_box]} {
        puts "eco: $name routed again whole, nothing stands at the cut's end"
        continue
    }
    set net [$block findNet $name]
    flow_eco_encode $net [lmap statement $keep {expr {$statement in $aside ? [continue] : $statement}}]
    set spur [odb::dbNet_create $block ${name}_eco_spur]
    set bterm [odb::dbBTerm_create $spur ${name}_eco_spur]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    set x1 [tcl::mathfunc::min {*}[lmap box $pin_box {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $pin_box {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $pin_box {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $pin_box {lindex $box 3}]]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $end_layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    foreach iterm [dict get $eco_added $name] {
        flow_eco_move $iterm $spur
    }
    dict set kept $name [list $keep $spur]
    set touched [lsearch -all -inline -not -exact $touched $name]
    lappend touched [$spur getName]
    puts "eco: $name keeps [llength $keep] of its routing statements, $cut cut, and its new pins reach it at\
        $end_layer ($end_x, $end_y)"
}

set rerouted [eco_route [lsort -unique $touched] [eco_cells $gates] $eco_out/eco_drc.rpt]

# The new pins and their wires join the kept nets
dict for {name entry} $kept {
    lassign $entry keep spur
    set net [$block findNet $name]
    flow_eco_encode $net [concat $keep [flow_eco_statements $spur]]
    foreach iterm [dict get $eco_added $name] {
        flow_eco_move $iterm $net
    }
    set rerouted [lsearch -all -inline -not -exact $rerouted [$spur getName]]
    lappend rerouted $name
    foreach bterm [$spur getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $spur
}
set violations [flow_hook_route_violations $eco_out/eco_drc.rpt]
puts "eco: $violations router violations"
if {$violations > 0} {
    error "eco: $violations router violations, see $eco_out/eco_drc.rpt"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# New wires that break an antenna rule get a spare diode beside the gate
# that the report names, and the net is routed again
set diodes_used {}
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set found [check_antennas -report_file $eco_out/antenna_$round.rpt]
    puts "eco: antenna round $round, $found violations"
    if {$found == 0} {
        break
    }
    set handle [open $eco_out/antenna_$round.rpt]
    set violated [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> pin_inst pin_name]} {
            continue
        }
        if {[string match *VIOLATED* $line] && ![dict exists $violated $net_name]} {
            dict set violated $net_name [list $pin_inst $pin_name]
        }
    }
    close $handle
    if {[dict size $violated] == 0} {
        error "eco: $found antenna violations, none read from $eco_out/antenna_$round.rpt"
    }
    global_route -start_incremental
    set diodes {}
    set changed {}
    dict for {net_name pin} $violated {
        lassign $pin pin_inst pin_name
        set gate [$block findInst $pin_inst]
        set sink [$gate findITerm $pin_name]
        set box [$sink getBBox]
        set diode [flow_eco_spare $eco_diode [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $spare_prefix]
        set iterm [lindex [lmap pin [$diode getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        set tie [$iterm getNet]
        $diode setDoNotTouch 0
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect [$block findNet $net_name]
        $diode setDoNotTouch 1
        lappend diodes $diode $gate
        lappend diodes_used $diode
        lappend changed $net_name [$tie getName]
        puts "eco: [$diode getName] on $net_name beside $pin_inst"
    }
    lappend rerouted {*}[eco_route [lsort -unique $changed] $diodes $eco_out/antenna_drc_$round.rpt]
    set violations [flow_hook_route_violations $eco_out/antenna_drc_$round.rpt]
    if {$violations > 0} {
        error "eco: $violations router violations, see $eco_out/antenna_drc_$round.rpt"
    }
}
if {$found > 0} {
    error "eco: $found antenna violations left after $eco_antenna_rounds rounds"
}
set rerouted [lsort -unique $rerouted]
set used_spares [concat $gates $diodes_used]

set removed [flow_metal_fill $eco_out/fill_rules.json $eco_fill_layers]
puts "eco: fill drawn again on [join $eco_fill_layers {, }], $removed shapes over the memories taken out"
flow_global_connect $pdn_supply_pins

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
flow_check_supplies
set open_wires [flow_hook_wiring_faults]
if {$open_wires > 0} {
    error "eco: $open_wires wiring faults"
}
set violations [flow_hook_route_violations $eco_out/eco_final_drc.rpt]
puts "eco: $violations router violations"
if {$violations > 0} {
    error "eco: $violations router violations, see $eco_out/eco_final_drc.rpt"
}
set antennas [check_antennas -report_file $eco_out/antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
    error "eco: $antennas antenna violations, see $eco_out/antenna.rpt"
}
puts "eco: [llength $rerouted] nets routed again"

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db  $eco_out/final.odb
write_def $eco_out/final.def
write_verilog $eco_out/final.v
set handle [open $eco_out/rerouted.txt w]
puts $handle [join $rerouted \n]
close $handle
set handle [open $eco_out/spares_used.txt w]
puts $handle [join [lsort [lmap gate $used_spares {$gate getName}]] \n]
close $handle

# Parasitics of the router's extraction with the fill, at the rules' nominal
# values, as the stage's own output beside the database
flow_hook_extract $flow_rcx
write_spef $eco_out/final.spef
foreach mode [dict keys $flow_mode_sdcs] {
    set_mode $mode
    puts "eco: mode $mode"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
set_mode func
report_checks -through [get_pins [lmap gate $gates {expr {"[$gate getName]/*"}}]] -path_delay max -format full_clock_expanded
report_checks -through [get_pins [lmap gate $gates {expr {"[$gate getName]/*"}}]] -path_delay min -format full_clock_expanded

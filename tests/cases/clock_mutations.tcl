# ==============================================================================
# clock_mutations.tcl
# Routed layouts with an early sink, a late root, trunk on Metal2, no fill
# ==============================================================================

# Usage: router -exit tests/cases/clock_mutations.tcl with the flow's FLOW_
# variables, MUTATE_OUT (a DEF) and MUTATE_MODE set. The edit is routed
# incrementally, so the bad layout is as complete as the good one.
# sink:  the clock pin of one resampler flop moved from its leaf onto the
#        trunk at the middle of the spine, so that it alone is clocked early.
# root:  eight buffers between the pix_clk pin and the trunk, which delay
#        every sink alike.
# metal: the nets of the trunk chain routed again on Metal2 and Metal3.
# fill:  the metal fill left out, so that the layout is not at the slow corner.

source [file join [file dirname [info script]] .. .. flow mayapple_cac setup.tcl]

flow_restore final
flow_read_constraints
set block [ord::get_db_block]
set mode  $::env(MUTATE_MODE)

# Buffers in a row ahead of the given load pins, all at the given place
proc chain {loads count master name x y} {
    for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
            -buffer_name ${name}_$i -net_name ${name}_$i]
        set loads [get_pins [get_full_name $buffer]/A]
    }
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [flow_um $x] [flow_um $y]]
}

# The metal fill shuts the new buffers' pins in, so it is taken out here and
# drawn again around the new routes with the flow's own fill rules
set fills [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "mutate: $fills fill shapes taken out"

remove_fillers
global_route -start_incremental
switch $mode {
    sink {
        foreach inst [$block getInsts] {
            if {[string match {u_resample.*$_DFF_*} [$inst getName]]} {
                break
            }
        }
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set trunk [$block findNet clock_trunk_spine_west_1]
        foreach net [list $leaf $trunk] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        $clock_pin disconnect
        $clock_pin connect $trunk
        puts "mutate: [$inst getName]/CLK moved from [$leaf getName] to [$trunk getName]"
    }
    root {
        set entry [$block findInst clock_trunk_buffer_entry_0]
        chain [get_pins clock_trunk_buffer_entry_0/A] 8 sg13g2_buf_4 late_root {*}[place_of $entry]
        puts "mutate: eight buffers ahead of clock_trunk_buffer_entry_0"
    }
    metal {
        set names {}
        foreach net [$block getNets] {
            if {[string match clock_trunk_* [$net getName]]} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend names [$net getName]
            }
        }
        flow_hook_net_layers $names Metal2-Metal3
        puts "mutate: [llength $names] trunk chain nets routed again on Metal2 and Metal3"
    }
    fill {
        puts "mutate: the fill stays out"
    }
}
flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$flow_hook_route_no_antennas -verbose 0
filler_placement $fill_cells
flow_global_connect $pdn_supply_pins

# Fill again, off the memories as in the flow
if {$mode ne "fill"} {
    density_fill -rules $flow_out/fill_rules.json
    set halo [flow_dbu $fill_macro_halo]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach fill [$block getFills] {
            set rect [$fill getRect]
            if {[$rect xMin] < [$box xMax] + $halo && [$rect xMax] > [$box xMin] - $halo &&
                    [$rect yMin] < [$box yMax] + $halo && [$rect yMax] > [$box yMin] - $halo} {
                odb::dbFill_destroy $fill
            }
        }
    }
    puts "mutate: [llength [$block getFills]] fill shapes drawn again"
}

write_def $::env(MUTATE_OUT)

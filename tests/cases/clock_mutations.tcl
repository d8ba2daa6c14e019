# ==============================================================================
# clock_mutations.tcl
# Routed layout with a late sink, a late root or trunk on Metal2
# ==============================================================================

# Usage: router -exit tests/cases/clock_mutations.tcl with the flow's FLOW_
# variables, MUTATE_OUT (a DEF) and MUTATE_MODE set. The edit is routed
# incrementally, so the bad layout is as complete as the good one.
# sink:  four buffers ahead of the clock pin of one resampler flop, which
#        lies mid-tree, so that it alone is clocked late.
# root:  eight buffers between the pix_clk pin and the trunk, which delay
#        every sink alike.
# metal: the nets of the trunk chain routed again on Metal2 and Metal3.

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

remove_fillers
global_route -start_incremental
switch $mode {
    sink {
        foreach inst [$block getInsts] {
            if {[string match {u_resample.*$_DFF_*} [$inst getName]]} {
                break
            }
        }
        set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
        chain $pin 4 sg13g2_buf_2 late_sink {*}[place_of $inst]
        puts "mutate: four buffers ahead of [$inst getName]/CLK"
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
}
flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$flow_hook_route_no_antennas -verbose 0
filler_placement $fill_cells
flow_global_connect $pdn_supply_pins

write_def $::env(MUTATE_OUT)

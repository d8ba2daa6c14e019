# ==============================================================================
# clock.tcl
# Mayapple-CAC pixel-clock trunk and clock trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_restore place
flow_read_constraints
flow_extraction_estimates

# The channel regions held the capture logic during global placement. They are
# removed because the legalizer keeps every cell outside a group out of its
# region, which would put the channel's tree buffers behind the macros.
foreach group [[ord::get_db_block] getGroups] {
    if {[string match channel_* [$group getName]]} {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
}

# ------------------------------------------------------------------------------
# Trunk geometry
# ------------------------------------------------------------------------------

# Columns, middle gap, spine and channels follow from the macros
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set halo   [flow_dbu $fp_macro_halo]
set south  {}
set north  {}
set keepouts {}
foreach inst [flow_insts_of $fp_macro_master] {
    lassign [flow_macro_slot $inst] buffer bank
    set box [$inst getBBox]
    dict set banks $buffer $bank $box
    lappend keepouts [list [flow_um [expr {[$box xMin] - $halo}]] [flow_um [expr {[$box yMin] - $halo}]] \
        [flow_um [expr {[$box xMax] + $halo}]] [flow_um [expr {[$box yMax] + $halo}]] [$inst getName]]
}

lassign $fp_south_buffers south_west south_east
lassign $fp_north_buffers north_west north_east

set geometry [flow_trunk_geometry]
foreach key {x_west x_east x_middle y_spine} {
    set $key [dict get $geometry $key]
}
set y_south  [flow_um [expr {([[dict get $banks $south_west b] yMax] + [[dict get $banks $south_west a] yMin]) / 2}]]
set y_north  [flow_um [expr {([[dict get $banks $north_west b] yMax] + [[dict get $banks $north_west a] yMin]) / 2}]]
puts [format "clock: west column %.1f, middle gap %.1f, east column %.1f, spine %.1f, channels %.1f and %.1f um" \
    $x_west $x_middle $x_east $y_spine $y_south $y_north]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk runs from the pin north in the west column to the spine, east
# along the spine, and north and south in the columns and the middle gap to
# both ends of every channel. Each run gets buffers at about the trunk
# spacing, and the shorter branches get more, so that every tap lies the same
# number of trunk buffers from the pin and the taps are balanced by stages.
set port   [$block findBTerm $clock_port]
set root   [$port getNet]
set sinks  {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x  [flow_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set bottom [expr {[flow_um [$core yMin]] + $clock_entry_inset}]

proc stages {length} {
    return [expr {max(1, int(ceil($length / $::clock_trunk_spacing)))}]
}
set root_length   [expr {abs($x_west - $pin_x) + ($y_spine - $bottom)}]
set spine_west    [expr {$x_middle - $x_west}]
set spine_east    [expr {$x_east - $x_middle}]
set branch_length [expr {max($y_north - $y_spine, $y_spine - $y_south)}]
set root_stages   [expr {max(3, [stages $root_length])}]
set west_stages   [stages $spine_west]
set east_stages   [stages $spine_east]
set branch_stages [stages $branch_length]
set tap_stages    [expr {$root_stages + $west_stages + $east_stages + $branch_stages}]
puts "clock: $tap_stages trunk buffers from the pin to every tap"

set master [[ord::get_db] findMaster $clock_trunk_buffer]
set entry [flow_trunk_chain entry $root [list [list $pin_x $bottom]] $master $keepouts]
set west  [flow_trunk_chain root $entry \
    [concat [flow_trunk_points [list $pin_x $bottom] [list $x_west $bottom] 1] \
        [flow_trunk_points [list $x_west $bottom] [list $x_west $y_spine] [expr {max(1, $root_stages - 2)}]]] \
    $master $keepouts]
set middle [flow_trunk_chain spine_west $west \
    [flow_trunk_points [list $x_west $y_spine] [list $x_middle $y_spine] $west_stages] $master $keepouts]
set east [flow_trunk_chain spine_east $middle \
    [flow_trunk_points [list $x_middle $y_spine] [list $x_east $y_spine] $east_stages] $master $keepouts]

# Branches from each junction, with the stages still owed to that junction:
# to both ends of each channel from the three column junctions, and into the
# logic band above and below the spine from every spine buffer. The logic
# taps stand a quarter of the band's height off the spine and at most a
# spine run apart, so that no tree below a tap spans more than about 500 by
# 400 um. One tap for the whole middle third gave a tree of 3,077 sinks that
# took 1.3 ns below its tap, and the rest of the clock was padded to it.
set spine_nodes [list west $x_west $west [expr {$west_stages + $east_stages}] 1]
set index 0
foreach point [flow_trunk_points [list $x_west $y_spine] [list $x_middle $y_spine] $west_stages] {
    if {$index < $west_stages - 1} {
        lappend spine_nodes quarter_west [lindex $point 0] [$block findNet clock_trunk_spine_west_$index] \
            [expr {$west_stages - 1 - $index + $east_stages}] 0
    }
    incr index
}
lappend spine_nodes middle $x_middle $middle $east_stages 1
set index 0
foreach point [flow_trunk_points [list $x_middle $y_spine] [list $x_east $y_spine] $east_stages] {
    if {$index < $east_stages - 1} {
        lappend spine_nodes quarter_east [lindex $point 0] [$block findNet clock_trunk_spine_east_$index] \
            [expr {$east_stages - 1 - $index}] 0
    }
    incr index
}
lappend spine_nodes east $x_east $east 0 1

set band_low  [dict get $geometry band_low]
set band_high [dict get $geometry band_high]
set y_upper   [expr {$y_spine + ($band_high - $y_spine) / 2.0}]
set y_lower   [expr {$y_spine - ($y_spine - $band_low) / 2.0}]
puts [format "clock: logic band %.1f to %.1f um, logic taps at %.1f and %.1f um" $band_low $band_high $y_lower $y_upper]

set taps [dict create]
set logic_taps [dict create]
foreach {junction x net owed channel} $spine_nodes {
    set count [expr {$branch_stages + $owed}]
    if {$channel} {
        foreach {side y} [list north $y_north south $y_south] {
            dict set taps ${junction}_$side [flow_trunk_chain ${junction}_$side $net \
                [flow_trunk_points [list $x $y_spine] [list $x $y] $count] $master $keepouts]
        }
    }
    foreach {side y} [list upper $y_upper lower $y_lower] {
        set name ${junction}_$side
        if {[dict exists $taps $name]} {
            error "clock: two taps named $name"
        }
        dict set taps $name [flow_trunk_chain $name $net \
            [flow_trunk_points [list $x $y_spine] [list $x $y] $count] $master $keepouts]
        dict set logic_taps $name [list $x $y]
    }
}

# ------------------------------------------------------------------------------
# Sinks to taps
# ------------------------------------------------------------------------------

# Channel sinks are split between the two ends of their channel: bank B's
# clock pin and the sinks west of the channel centre take the west end, bank
# A's clock pin and the rest the east end. Every other sink goes to the
# nearest logic tap.
set channel_ends [dict create \
    $south_west [list west_south middle_south] $south_east [list middle_south east_south] \
    $north_west [list west_north middle_north] $north_east [list middle_north east_north]]

# The capture gate moves to the channel centre beside the macros' clock pins,
# so that its own tree reaches both halves of the channel alike
dict for {buffer ends} $channel_ends {
    set a [dict get $banks $buffer a]
    set b [dict get $banks $buffer b]
    set gate [$block findInst [format $clock_capture_gate $buffer]]
    if {$gate eq "NULL"} {
        error "clock: no capture gate [format $clock_capture_gate $buffer]"
    }
    set x [expr {([$b xMin] + [$b xMax]) / 2 - [[$gate getMaster] getWidth]}]
    set y [expr {([$b yMax] + [$a yMin]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# Every other clock gate moves to the middle of the sinks that it clocks, so
# that its tree reaches them from their centre. Placed by its logic, the
# window gate stood at the west end of its 590 sinks, and its tree took
# 1.1 ns. The kit's only clock gate has the drive of a size-1 cell and took
# 0.36 ns into the root of its tree, so every gate gets a strong buffer
# beside it, from which its tree is built.
set capture_gates [lmap buffer [dict keys $channel_ends] {format $clock_capture_gate $buffer}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master || [$inst getName] in $capture_gates} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "clock: gate [$inst getName] clocks nothing"
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    lassign [$inst getLocation] x y
    set drive [insert_buffer -net [get_nets [[[$inst findITerm GCLK] getNet] getName]] -buffer_cell $clock_gate_buffer \
        -location [list [flow_um $x] [flow_um $y]] -buffer_name clock_gate_drive -net_name clock_gate_drive_net]
    set drive [$block findInst [get_full_name $drive]]
    [[$drive findITerm [flow_pin_of [$drive getMaster] OUTPUT]] getNet] setSigType CLOCK
}

set moved [dict create]
foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [$iterm getInst]
    set tap ""
    dict for {buffer ends} $channel_ends {
        set a [dict get $banks $buffer a]
        set b [dict get $banks $buffer b]
        if {$x >= [$b xMin] && $x <= [$b xMax] && $y >= [$b yMin] && $y <= [$a yMax]} {
            if {[[$inst getMaster] isBlock]} {
                set side [expr {[lindex [flow_macro_slot $inst] 1] eq "a"}]
            } else {
                set side [expr {$x > ([$b xMin] + [$b xMax]) / 2}]
            }
            set tap [lindex $ends $side]
        }
    }
    if {$tap eq ""} {
        set best ""
        dict for {name point} $logic_taps {
            lassign $point tap_x tap_y
            set distance [expr {abs([flow_um $x] - $tap_x) + abs([flow_um $y] - $tap_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tap $name
            }
        }
    }
    dict lappend moved $tap $iterm
}
dict for {tap iterms} $moved {
    flow_move_sinks $iterms [dict get $taps $tap]
    puts [format "clock: tap %-18s %5d sinks" $tap [llength $iterms]]
}
dict for {tap net} $taps {
    if {![dict exists $moved $tap]} {
        error "clock: tap $tap feeds no sink"
    }
}

# ------------------------------------------------------------------------------
# Register clock entry
# ------------------------------------------------------------------------------

# The register clock gets a buffer next to its pin, so that the port drives
# one load and its tree starts inside the core
set reg_pin [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set reg_x [flow_um [expr {([$reg_pin xMin] + [$reg_pin xMax]) / 2}]]
insert_buffer -net [get_nets [[[$block findBTerm reg_clk] getNet] getName]] -buffer_cell $clock_trunk_buffer \
    -location [list $reg_x $bottom] -buffer_name clock_reg_entry -net_name clock_reg_entry_net
set reg_entry ""
foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
    set reg_entry [$iterm getInst]
}
set reg_tree [[$reg_entry findITerm [flow_pin_of [$reg_entry getMaster] OUTPUT]] getNet]
$reg_tree setSigType CLOCK

flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The gated trees are built first, so that the tap trees count the delay
# behind each gate and balance the gated branches against the rest. The trunk
# stays as placed, because only the listed nets get trees.
set gated_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set drive [$iterm getInst]
                lappend gated_names [[[$drive findITerm [flow_pin_of [$drive getMaster] OUTPUT]] getNet] getName]
            }
        }
    }
}
set tap_names [lmap net [dict values $taps] {$net getName}]
set tree_args [list -sink_clustering_size $clock_cluster_size -max_skew $clock_tree_skew -buf_list $clock_tree_buffers]

clock_tree_synthesis -clk_nets $gated_names {*}$tree_args
clock_tree_synthesis -clk_nets [concat $tap_names [$reg_tree getName]] {*}$tree_args

# The tree builder limits the fanout of its leaves only, and the register
# clock's root came out driving ten leaf buffers against the limit of eight
flow_clock_fanout [flow_clock_nets {pix_clk reg_clk}] $clock_max_fanout [[ord::get_db] findMaster $clock_split_buffer]

flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites

set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance of the taps
# ------------------------------------------------------------------------------

# The trunk balances the taps by stages only, and the trees below them differ
# in depth, so the early taps get buffers at their roots. Each tap's latest
# sink is brought up to the latest of any tap, and a pad goes in only where
# it stays below that, so that no tap raises the insertion delay. The leaves
# are balanced below.
set target 0.0
dict for {tap net} $taps {
    lassign [flow_clock_arrivals [flow_clock_sinks $net]] middle low high
    set target [expr {max($target, $high)}]
    puts [format "clock: tap %-18s arrival %.3f to %.3f ns" $tap $low $high]
}
# The taps are padded from the earliest on, and the first pad of the
# earliest tap measures the pad's delay, which every later tap's first
# decision takes. A guessed 0.10 ns was a third short of the delay seen on
# extraction.
set pad_master [[ord::get_db] findMaster $clock_pad_buffer]
set order {}
dict for {tap net} $taps {
    lappend order [list $tap [lindex [flow_clock_arrivals [flow_clock_sinks $net]] 2]]
}
set pad_step ""
foreach entry [lsort -real -index 1 $order] {
    set tap [lindex $entry 0]
    set net [dict get $taps $tap]
    set sinks [flow_clock_sinks $net]
    set count 0
    set step [expr {$pad_step eq "" ? 0.0 : $pad_step}]
    lassign [flow_clock_arrivals $sinks] middle low high
    while {$count < $clock_pad_limit && $high + $step <= $target + $clock_pad_tolerance} {
        flow_clock_pad $net 1 $pad_master
        estimate_parasitics -placement
        set before $high
        lassign [flow_clock_arrivals $sinks] middle low high
        set step [expr {$high - $before}]
        if {$pad_step eq ""} {
            set pad_step $step
            puts [format "clock: pad delay %.3f ns, measured on tap %s" $pad_step $tap]
        }
        incr count
    }
    puts [format "clock: tap %-18s %2d pads, arrival %.3f to %.3f ns" $tap $count $low $high]
}

flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites

# ------------------------------------------------------------------------------
# Balance of the leaves
# ------------------------------------------------------------------------------

# Each tap's tree is balanced within itself, but the trees behind clock gates
# and the macros' clock pins come out up to 0.2 ns apart from the rest. Every
# group of sinks that one leaf driver clocks gets pads ahead of that driver up
# to the latest group.
estimate_parasitics -placement
set leaf_pad_master [[ord::get_db] findMaster $clock_leaf_pad_buffer]
set leaf_groups [flow_clock_leaf_groups $clock_port]
set highs [flow_clock_group_highs $leaf_groups]
set leaf_target [tcl::mathfunc::max {*}[dict values $highs]]
puts [format "clock: %d leaf groups, latest %.3f ns, earliest %.3f ns" [dict size $highs] $leaf_target \
    [tcl::mathfunc::min {*}[dict values $highs]]]

# One pad on the earliest group measures a pad's delay on the estimates. The
# target lies one and a half steps above the group, since at exactly one step
# the rounding of the gap can leave the count at zero.
set earliest [lindex [lsort -real -stride 2 -index 1 $highs] 0]
set before [dict get $highs $earliest]
flow_clock_pad_leaves [dict create $earliest $before] [expr {$before + 1.5}] 1.0 $clock_leaf_round 1 $leaf_pad_master
flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
estimate_parasitics -placement
set highs [flow_clock_group_highs $leaf_groups]
set leaf_step [expr {[dict get $highs $earliest] - $before}]
puts [format "clock: leaf pad delay %.3f ns, measured on %s" $leaf_step $earliest]
if {$leaf_step <= 0.0} {
    error "clock: a leaf pad on $earliest did not delay it"
}

for {set round 1} {$round <= $clock_leaf_rounds} {incr round} {
    lassign [flow_clock_pad_leaves $highs $leaf_target $leaf_step $clock_leaf_round $clock_leaf_limit $leaf_pad_master] pads
    flow_global_connect $pdn_supply_pins
    flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites
    estimate_parasitics -placement
    set highs [flow_clock_group_highs $leaf_groups]
    puts [format "clock: leaf round %d, %d pads, groups from %.3f to %.3f ns" $round $pads \
        [tcl::mathfunc::min {*}[dict values $highs]] [tcl::mathfunc::max {*}[dict values $highs]]]
    if {$pads == 0} {
        break
    }
}

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

flow_save clock

# ==============================================================================
# fill.tcl
# Mayapple-CAC filler cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow_restore_scenes antenna

filler_placement $fill_cells
flow_global_connect $pdn_supply_pins
check_placement -verbose
flow_check_supplies

flow_save fill

# ==============================================================================
# eco.tcl
# Mayapple-CAC edits on a saved stage database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The database to edit, by stage name, and the edit scripts, in name order
set eco_from  [flow_env FLOW_ECO_FROM place]
set eco_edits [lsort [glob -nocomplain $flow_root/eco/*.tcl]]

flow_restore $eco_from
flow_read_constraints

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

foreach edit $eco_edits {
    puts "eco: $edit"
    source $edit
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# New cells join the supplies and take the rule padding; only they and their
# neighbours move
flow_global_connect $pdn_supply_pins
flow_legalize [flow_insts_under [flow_rtl_instances $place_top_rtl $place_sparse_modules]] $place_sparse_sites

estimate_parasitics -placement
report_worst_slack -max
report_tns

flow_save eco

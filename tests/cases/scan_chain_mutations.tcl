# ==============================================================================
# scan_chain_mutations.tcl
# Placed design whose register chain ends on a first stage
# ==============================================================================

# Usage: openroad -exit tests/cases/scan_chain_mutations.tcl
# with CHECK_LEFS, MUTATE_DEF (a good placed DEF) and MUTATE_OUT set

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(MUTATE_DEF)
set block [ord::get_db_block]

# The output gate of chain 7 taken from its last flop to the first stage of
# the register-clock reset synchronizer
set first [$block findInst {u_reg_reset.meta$_DFF_PN0_}]
set input [[$block findInst scan_out_gate_7] findITerm A]
$input disconnect
$input connect [[$first findITerm Q] getNet]

write_def $::env(MUTATE_OUT)

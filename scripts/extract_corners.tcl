# ==============================================================================
# extract_corners.tcl
# Parasitics of the final layout at each corner
# ==============================================================================

# Usage: openroad -exit scripts/extract_corners.tcl
# with EXTRACT_DEF, EXTRACT_LEFS, EXTRACT_RULES and EXTRACT_OUT set. Writes
# EXTRACT_OUT/CORNER.spef for slow, typ and fast.

# The kit's rules hold one process corner. Sign-off times the slow corner at
# 1.12 times that capacitance and the fast one at 0.88, by the unit of the
# SPEF file alone, so each corner's file is the typical one with its unit
# scaled. The router's own extraction reads 4% more wire capacitance than
# sign-off's from the same rules, so this one runs in OpenROAD.
set corner_scales {slow 1.12 typ 1 fast 0.88}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

set out $::env(EXTRACT_OUT)
file mkdir $out
write_spef $out/nominal.spef

# Scaled copies
set handle [open $out/nominal.spef]
set text [read $handle]
close $handle
if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    error "extract: $out/nominal.spef has no single '*C_UNIT 1 PF' line"
}
foreach {corner scale} $corner_scales {
    set handle [open $out/$corner.spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
    puts "extract: wrote $out/$corner.spef at $scale times the rules' capacitance"
}
file delete $out/nominal.spef

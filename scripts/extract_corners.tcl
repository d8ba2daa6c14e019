# ==============================================================================
# extract_corners.tcl
# Parasitics of the final layout at each corner
# ==============================================================================

# Usage: $(PNR_RUN) scripts/extract_corners.tcl
# with EXTRACT_DEF, EXTRACT_LEFS, EXTRACT_RULES and EXTRACT_OUT set. Writes
# EXTRACT_OUT/CORNER.spef for slow, typ and fast.

# The router runs this script because its extraction counts the metal fill
# into each net's capacitance to ground. OpenROAD's extraction writes the
# same file with the fill and without it, so it would leave the fill out.

# The kit's rules hold one process corner. Sign-off times the slow corner at
# 1.12 times that capacitance and the fast one at 0.88, by the unit of the
# SPEF file alone, so each corner's file is the typical one with its unit
# scaled.
set corner_scales {slow 1.12 typ 1 fast 0.88}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
    error "extract: $::env(EXTRACT_DEF) holds no fill"
}

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

set out $::env(EXTRACT_OUT)
file mkdir $out
write_spef $out/nominal.spef

# ------------------------------------------------------------------------------
# Scaled copies
# ------------------------------------------------------------------------------

set handle [open $out/nominal.spef]
set text [read $handle]
close $handle
if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    error "extract: $out/nominal.spef has no single '*C_UNIT 1 PF' line"
}

# Sum of the nets' totals, so coupling counts on both of its nets
set nets 0
set total 0.0
foreach {line value} [regexp -all -line -inline {^\*D_NET \S+ (\S+)$} $text] {
    incr nets
    set total [expr {$total + $value}]
}
if {$nets == 0} {
    error "extract: $out/nominal.spef has no net"
}
puts [format "extract: %d fill shapes, %d nets, %.2f pF of wire at the rules' capacitance" $fills $nets $total]

foreach {corner scale} $corner_scales {
    set handle [open $out/$corner.spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
    puts [format "extract: wrote %s at %s times the rules' capacitance, %.2f pF" \
              $out/$corner.spef $scale [expr {$total * $scale}]]
}
file delete $out/nominal.spef

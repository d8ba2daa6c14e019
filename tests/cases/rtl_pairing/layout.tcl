# ==============================================================================
# layout.tcl
# Placed DEF of the pairing case
# ==============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(CASE_OUT)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)

initialize_floorplan -utilization 20 -aspect_ratio 1 -core_space 10 -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

global_placement -density 0.5
detailed_placement
check_placement

write_def $out/final.def

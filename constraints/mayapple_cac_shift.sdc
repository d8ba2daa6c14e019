# ==============================================================================
# mayapple_cac_shift.sdc
# Scan shift mode constraints of mayapple_cac
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clock ports at 25 MHz. Each port keeps its own clock
# name, because the two trees are built apart and no chain crosses between them.
set shift_period 40.0

create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_mode bypasses the reset synchronizers, and the tester holds both resets
# inactive, so no flop is cleared while the chains shift or capture. scan_en
# is left free, because it changes between shift and capture at the tester
# clock. Its paths to the scan enables, the clock gates' test enables and the
# SRAM enables are timed, and the functional data pins with it.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports pix_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {pix_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

set_load 0.020 [get_ports vout_*]
set_load 0.010 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set budget   [expr {0.25 * $shift_period}]
set pix_edge [at_mean_arrival pix_clk]
set reg_edge [at_mean_arrival reg_clk]

# Chains 0 to 6 hold the pixel-clock flops and chain 7 the register-clock flops
set pix_inputs  [get_ports {vin_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_outputs [get_ports {vout_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_inputs  [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay  {*}$pix_edge -max $budget $pix_inputs
set_input_delay  {*}$pix_edge -min 0.0     $pix_inputs
set_output_delay {*}$pix_edge -max $budget $pix_outputs
set_output_delay {*}$pix_edge -min 0.0     $pix_outputs

set_input_delay  {*}$reg_edge -max $budget $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0     $reg_inputs
set_output_delay {*}$reg_edge -max $budget $reg_outputs
set_output_delay {*}$reg_edge -min 0.0     $reg_outputs

# scan_en reaches the flops and clock gates of both clocks, but both ports
# carry the one tester clock, so it has one shift budget, against pix_clk. At
# the register-clock flops it is then timed from the pixel clock's arrival,
# which lies later than theirs, with hold and setup checked as on any path
# between the two clocks. A second budget against reg_clk would reach the
# pixel-clock flops offset by the difference of the two trees.
set_input_delay  {*}$pix_edge -max $budget [get_ports scan_en]
set_input_delay  {*}$pix_edge -min 0.0     [get_ports scan_en]

# ------------------------------------------------------------------------------
# Register handshake (reg_clk and pix_clk)
# ------------------------------------------------------------------------------

# The functional register crossings are live in a capture cycle, when scan_en
# is low. They keep a bound of one shift period and get no hold check, because
# the two trees are not balanced against each other. A capture cycle must
# therefore pulse one clock only, or mask the capture points of these paths
# (Mayapple-CAC integration notes, section 7.1).
set_max_delay -ignore_clock_latency $shift_period -from [all_registers -clock reg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks pix_clk]
set_max_delay -ignore_clock_latency $shift_period -from [all_registers -clock pix_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [all_registers -clock pix_clk] -to [get_clocks reg_clk]


# ==============================================================================
# mayapple_cac_func.sdc
# Functional mode constraints of mayapple_cac
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set pix_period 8.658
set reg_period 20.0

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is off in this mode, so the reset synchronizers drive the resets, the
# clock gates follow their enables, the SRAM enables are live and the scan
# outputs are low. The scan inputs reach only the scan data pins of the flops
# and are held low too, so they start no path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in[*]]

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
# Video ports (pix_clk)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set pix_edge [at_mean_arrival pix_clk]

set_input_delay  {*}$pix_edge -max 3.5 [get_ports vin_*]
set_input_delay  {*}$pix_edge -min 0.0 [get_ports vin_*]
set_output_delay {*}$pix_edge -max 3.9 [get_ports vout_*]
set_output_delay {*}$pix_edge -min 0.0 [get_ports vout_*]

# ------------------------------------------------------------------------------
# Register port (reg_clk)
# ------------------------------------------------------------------------------

set reg_edge    [at_mean_arrival reg_clk]
set reg_inputs  [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_edge -max 10.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0  $reg_inputs
set_output_delay {*}$reg_edge -max 10.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0  $reg_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous inputs. Each reaches the clear pins of its reset
# synchronizer, and pix_rst_n also the first stage of the front end's two-flop
# synchronizer. The raw path is bounded by one period of the reset's own clock
# and has no hold or removal check, since release is timed from the last
# stage. The input delay of 0 only gives the port an arrival for the bound.
set_input_delay {*}$pix_edge 0.0 [get_ports pix_rst_n]
set_max_delay -ignore_clock_latency $pix_period -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_input_delay {*}$reg_edge 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# Register handshake (reg_clk and pix_clk)
# ------------------------------------------------------------------------------

# The request and the acknowledge cross through two-flop synchronizers, and
# the address, direction, write data and read data are held by the handshake
# until the far side has seen the synchronized level. A path bounded by one
# period of the receiving clock settles before the two synchronizer stages
# pass it on, so these paths get that bound and no hold check.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks reg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pix_clk]
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks pix_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks reg_clk]

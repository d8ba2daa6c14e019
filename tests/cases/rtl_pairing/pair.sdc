# ==============================================================================
# pair.sdc
# Clock and ports of the pairing case
# ==============================================================================

create_clock -name clk -period 10.0 [get_ports clk]

set_input_delay  1.0 -clock clk [get_ports {fit_valid depth_* high_left[*] quot_*}]
set_output_delay 1.0 -clock clk [get_ports {result[*]}]

# ------------------------------------------------------------------------------
# mayapple_cac.limits.toml
# Sign-off limits of the Mayapple-CAC specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Static IR drop is a slow-corner target
[power]
corner = "slow_1p08V_125C"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Pixel clock, 115.5 MHz
[[timing.clock]]
name           = ["pix_clk"]
modes          = ["func"]
period_ns      = 8.658
uncertainty_ns = [0.05, 0.26]

# Register clock, 50 MHz
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift, 25 MHz on both clock ports
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Video in
[[timing.port]]
name     = ["vin_*"]
modes    = ["func"]
input_ns = [0.0, 3.5]

# Video out
[[timing.port]]
name      = ["vout_*"]
modes     = ["func"]
output_ns = [0.0, 3.9]
load_ff   = 20.0

# Register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock drivers
[[timing.port]]
name   = ["pix_clk", "reg_clk"]
driver = "sg13g2_buf_8"

# Scan shift at the tester
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every other port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

# One pixel per cycle in every run
[[goal]]
figure = "bench_min_pixel_rate_pct"
min    = 100.0

# Fixed latency of at most two lines plus 24 cycles
[[goal]]
figure = "bench_max_latency_excess_cycles"
max    = 24.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of 2248.32 x 1732.92 um, fixed at RTL freeze from 52% starting
# utilization at an aspect ratio near 1.3
[[goal]]
figure = "die_area_um2"
min    = 3896000.0
max    = 3896300.0

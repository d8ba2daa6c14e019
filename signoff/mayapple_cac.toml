# ------------------------------------------------------------------------------
# mayapple_cac.toml
# Sign-off configuration of mayapple_cac
# ------------------------------------------------------------------------------

include = ["signoff/mayapple_cac.limits.toml", "signoff/mayapple_cac.feed.toml"]
design  = "design.json"

[files]
synth = "build/synth/mayapple_cac.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mayapple_cac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mayapple_cac_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a bit above 26, so these write-data bits are ignored"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regif.state[0]", "u_regif.ack_pix"]
reason = "register request and acknowledge, each through a two-flop cac_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regif.acc_wr", "u_regif.acc_addr", "u_regif.acc_wdata", "u_regif.read_data"]
reason = "address, direction, write data and read data, held by the handshake"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets released through cac_reset_sync"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Registers that synthesis removed
# ------------------------------------------------------------------------------

[[retimed]]
registers = ["u_corr.div_centre[2]", "u_corr.div_centre[5]"]
reason    = "bit 2 of each color's divider centre tells centre 0 from 4, which the drop test treats alike and the offset never reads, so synthesis removes it as unused"

[[retimed]]
registers = ["u_corr.fit_centre[2]", "u_corr.fit_centre[5]"]
reason    = "bit 2 of each color's fit centre feeds only bit 2 of the divider centre, so synthesis removes it with that bit"

# Synthesis moved none of these. The sign-off's RTL comparison names the
# correlator's sample registers by the top-level nets that they drive and
# reads element 0 of the one-bit arrays div_zero and slope_neg at index 1, so
# it pairs them, and the least-squares unit's sample registers behind them,
# with the wrong netlist registers. Listing them puts what they feed on the
# random runs. make signoff also proves the final netlist equal to the RTL
# with the project's equivalence job.
[[retimed]]
registers = ["u_corr.div_zero*", "u_corr.slope_neg*", "u_corr.smp_red_u*", "u_corr.smp_blue_u*",
             "smp_red_u*", "smp_blue_u*", "u_lsq.u_red*", "u_lsq.u_blue*"]
reason    = "the RTL comparison pairs these registers wrongly by name and index, so what they feed rests on random cycles; the equivalence job proves them"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The block's share of the specification's 3% static drop, since the chip's
# own drop adds to it (Mayapple-CAC specification, section 10.5.1)
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# ------------------------------------------------------------------------------
# mayapple_cac_eco.toml
# Sign-off configuration of mayapple_cac revision B
# ------------------------------------------------------------------------------

include = ["signoff/mayapple_cac.limits.toml", "signoff/mayapple_cac.feed.toml"]
name    = "mayapple_cac_eco"
design  = "build/eco/design.json"

# Revision B is patched onto a copy of the tree in build/eco (make eco), and
# its layout is the metal-only ECO of revision A's
[files]
synth = "build/eco/synth/mayapple_cac.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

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

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The block's share of the specification's 3% static drop, since the chip's
# own drop adds to it (Mayapple-CAC specification, section 10.5.1)
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# ------------------------------------------------------------------------------
# Metal-only change from revision A
# ------------------------------------------------------------------------------

# Revision B is revision A's final layout with spare cells rewired in Metal1
# to Metal3 alone (Mayapple-CAC specification, section 10.8)
[frozen]
start  = "build/flow/final.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "revision B changes the metal masks below Metal4 alone, so that the chip's base layers, the clock trunks, the reserved Metal5 tracks and the grid stay as revision A has them"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO stage routes 64 nets again, the 15 whose pins changed and 49 with
# lower wires alone beside the changed cells, and 45 of them come out with
# other wires (run M1)
[[goal]]
figure = "nets_rerouted"
max    = 45

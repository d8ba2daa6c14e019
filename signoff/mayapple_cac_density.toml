# ------------------------------------------------------------------------------
# mayapple_cac_density.toml
# The kit's density rules on the block's GDS
# ------------------------------------------------------------------------------

# The block's own configuration with the kit's density deck added. make
# signoff runs it with --only drc, beside the block's sign-off, because the
# global TopMetal2 density belongs to the chip and the block's DRC is signed
# off without this deck.
include = ["signoff/mayapple_cac.toml"]

[decks]
density = true

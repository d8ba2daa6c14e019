# ------------------------------------------------------------------------------
# mayapple_cac_eco_density.toml
# The kit's density rules on revision B's GDS
# ------------------------------------------------------------------------------

# Revision B's configuration with the kit's density deck added, run beside
# revision B's sign-off as for revision A
include = ["signoff/mayapple_cac_eco.toml"]

[decks]
density = true

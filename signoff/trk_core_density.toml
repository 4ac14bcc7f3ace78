# The kit's density rules on the block's hand-off GDS, as a record for the chip beside the block's sign-off and
# not part of it. Run with `make density` (drc only). The block's own configuration leaves the density deck out,
# as a plain block's sign-off does; the chip judges density over the filled chip, with its TopMetal2 grid and fill.
include = "signoff/trk_core.toml"

[decks]
density = true

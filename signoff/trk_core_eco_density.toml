# The kit's density rules on release 1.3.1's GDS, as a record for the chip beside the change's sign-off and not part
# of it, as signoff/trk_core_density.toml is for release 1.3. Run with `make eco-density` (drc only).
include = "signoff/trk_core_eco.toml"

[decks]
density = true

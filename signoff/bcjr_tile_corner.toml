# ---------------------------------------------------------------
# bcjr_tile_corner.toml  engine tile power at one corner
# ---------------------------------------------------------------

# Sign-off's own configuration with the power check moved to another corner
# (signoff run ... -D corner=SS). Only the power check is meant to run on it.
include = "signoff/bcjr_tile.toml"

[vars]
corner = "TT"

[power]
corner = "$corner"

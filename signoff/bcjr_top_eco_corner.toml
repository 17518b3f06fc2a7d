# ---------------------------------------------------------------
# bcjr_top_eco_corner.toml  1.418 GHz top power at one corner
# ---------------------------------------------------------------

# Sign-off's own configuration with the power check moved to another corner
# (signoff run ... -D corner=SS). Only the power check is meant to run on it.
include = "signoff/bcjr_top_eco.toml"

[vars]
corner = "TT"

[power]
corner = "$corner"

# ---------------------------------------------------------------
# bcjr_top_g1500_corner.toml  grade 1500 top power at one corner
# ---------------------------------------------------------------

# Sign-off's own configuration with the power check moved to another corner
# (signoff run ... -D corner=SS). Only the power check is meant to run on it.
include = "signoff/bcjr_top_g1500.toml"

[vars]
corner = "TT"

[power]
corner = "$corner"

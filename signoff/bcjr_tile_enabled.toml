# ---------------------------------------------------------------
# bcjr_tile_enabled.toml  power of an enabled engine, 11 engines
# ---------------------------------------------------------------

# Kept as the reference for the disabled engine's power, on the same run.
# The window is the engines test's own 960-cycle throughput window with
# engine 5 disabled, in which u_tile[0] is enabled and takes every eleventh
# segment.
include = ["signoff/bcjr_tile.limits.toml", "signoff/bcjr_tile_engines.toml"]

[power]
from_ns = 1332.097
to_ns   = 2008.897

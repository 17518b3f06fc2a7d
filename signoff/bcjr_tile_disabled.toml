# ---------------------------------------------------------------
# bcjr_tile_disabled.toml  power of a disabled engine tile
# ---------------------------------------------------------------

# Kept to measure a disabled engine, which the tile's own workload never
# holds. The engines test opens with every engine disabled and 400 cycles of
# full-rate samples, all dropped. u_tile[0] is disabled from 286.2 ns to
# 1125.2 ns while its sample pins change in every cycle. The window is 353
# whole cycles of the 400 with traffic, which starts at 377.7 ns.
include = ["signoff/bcjr_tile.limits.toml", "signoff/bcjr_tile_engines.toml"]

[power]
from_ns = 400.440
to_ns   = 649.305

# ---------------------------------------------------------------
# bcjr_tile_engines.toml  engine tile on the engines test
# ---------------------------------------------------------------

# The tile's sign-off configuration, with the power workload moved to the
# engines test so that an engine can be measured disabled. The tile's own
# file cannot be included here, because its workload would then be set twice.
# Every other key is that file's.
include = "signoff/bcjr_tile.limits.toml"
design  = "designs/bcjr_tile.json"

[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/views/bcjr_tile.gds"

# ===============================================================
# Modes
# ===============================================================

[[mode]]
name = "func"
sdc  = ["constraints/bcjr_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bcjr_tile.sdc"]

# ===============================================================
# Port budgets
# ===============================================================

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ===============================================================
# Scan
# ===============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low; flops are swapped to scan flops and stitched in layout"

# ===============================================================
# Power
# ===============================================================

# Sign-off counts u_tile[0]. The window is set by the file that includes
# this one.
[power]
workload = "test=engines"

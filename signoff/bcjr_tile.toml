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

# Inputs at the pin by 450 ps and outputs by 150 ps after the clock at the
# tile's registers (specification, section 8). The driver is a street
# repeater, the load about 30 um of M4 and one gate of the collector.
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
# Goals
# ===============================================================

# The outline that the top's floorplan places (specification, section 8.2)
# and the utilization band of the tile's layout settings
[[goal]]
figure = "die_area_um2"
max    = 2387.7

[[goal]]
figure = "utilisation_pct"
min    = 78
max    = 90

# ===============================================================
# Hand-off views
# ===============================================================

# Release 1.6's committed tile views at 1.418 GHz and its manifest, against
# the views and manifest of this build
[[rebuilt]]
committed = "handoff/release_1_6/bcjr_tile/bcjr_tile.lef"
built     = "build/tile/views/bcjr_tile.lef"

[[rebuilt]]
committed = "handoff/release_1_6/bcjr_tile/bcjr_tile_??.lib"
built     = "build/tile/views/bcjr_tile_??.lib"

[[rebuilt]]
committed = "handoff/release_1_6/bcjr_tile/bcjr_tile.sdc"
built     = "build/tile/views/bcjr_tile.sdc"

[[rebuilt]]
committed = "handoff/release_1_6/manifest.sha256"
built     = "build/handoff/release_1_6/manifest.sha256"

# ===============================================================
# Power
# ===============================================================

[power]
workload = "test=workload"

# ===============================================================
# Planted faults
# ===============================================================

# Each own check below stands for a target of the tile that sign-off
# does not measure, and must fail on a fault planted in a copy of the
# build. The tile's output load is checked for speed grade 1500 alone,
# because release 1.2's top loads the tile's outputs beyond this
# configuration's 10 fF.

# llr_valid moved straight up to the north edge
[[fault]]
name    = "floorplan_pin_north"
build   = "python3 checks/faults/plant.py def-pin build/tile/7_dpl.def --pin llr_valid"
command = "make floorplan-tile"
says    = "not on the south edge: llr_valid"
needs   = ["build/tile/7_dpl.def", "build/tile/final.def"]

# Second flop of chain 2 fed from the chain's input, so the first leaves it
[[fault]]
name    = "scan_shift_flop_off_chain"
build   = "python3 checks/faults/plant.py netlist-skip build/tile/final.v --chain 2"
command = "make scan-shift-tile NUM_THREADS=1"
says    = "flops are on no working chain"
needs   = ["build/tile/final.v"]

# Output beat valid flop fed from its own QN, so no reset reaches it
[[fault]]
name    = "four_state_output_valid"
build   = "python3 checks/faults/plant.py netlist-hold build/tile/final.v --instance 'u_control.output_valid_q$_DFFE_PP_'"
command = "make four-state-tile NUM_THREADS=1"
says    = "llr_valid known: missed after reset"
needs   = ["build/tile/final.v"]

# Every LVT cell of the routed tile swapped to SLVT
[[fault]]
name    = "vt_mix_tile"
build   = "python3 checks/faults/plant.py def-vt build/tile/final.def"
command = "make vt-mix"
says    = "FAIL  slvt tile"
needs   = ["build/tile/final.def", "build/top/final.def"]

include = "signoff/bcjr_tile_g1500.limits.toml"
design  = "designs/bcjr_tile_g1500.json"

[files]
synth = "build/g1500/tile/1_synth.v"
def   = "build/g1500/tile/final.def"
gds   = "build/g1500/tile/views/bcjr_tile.gds"

# ===============================================================
# Modes
# ===============================================================

# The constraints take the grade's functional core period in every mode.
[[mode]]
name = "func"
sdc  = ["constraints/bcjr_tile.sdc"]
vars = { CORE_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc  = ["constraints/bcjr_tile.sdc"]
vars = { CORE_PERIOD_PS = "666" }

# ===============================================================
# Port budgets
# ===============================================================

# Inputs at the pin by 450 ps and an output delay of 535 ps, as the
# constraints give them at 0.666 ns (specification, sections 12.3 and 12.5).
# The driver is a street repeater. The load is the worst net that a tile
# output drives in the grade top's sign-off parasitics, 21.3 fF in run r28,
# rounded up to 25 fF.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.535]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 25

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 25

# ===============================================================
# Scan
# ===============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low; flops are swapped to scan flops and stitched in layout"

# ===============================================================
# Benches
# ===============================================================

# The bench with a sixteenth reset offset in reset_phase, which only a
# period below 10 ns / 15 gives (tests/benches/offset_bench.py, written by
# make g1500). The tile is tested where it stands, so the rest of the RTL
# comes with it, as with the tile's own bench.
[[extra_bench]]
top      = "bcjr_offset_tb"
files    = ["rtl/common/bcjr_sync2.sv", "rtl/top/bcjr_apb_regs.sv", "rtl/top/bcjr_collector.sv",
            "rtl/top/bcjr_commit_cdc.sv", "rtl/top/bcjr_core_reset_tree.sv", "rtl/top/bcjr_distributor.sv",
            "rtl/top/bcjr_input_stage.sv", "rtl/top/bcjr_snapshot_cdc.sv", "rtl/top/bcjr_status_counters.sv",
            "rtl/top/bcjr_top.sv", "tb/bcjr_tb_pkg.sv", "build/g1500/bench/bcjr_offset_tb.sv"]
plusargs = ["+test=reset_phase"]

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

# The grade's committed tile views and manifest, against this build's
[[rebuilt]]
committed = "handoff/g1500/bcjr_tile/bcjr_tile.lef"
built     = "build/g1500/tile/views/bcjr_tile.lef"

[[rebuilt]]
committed = "handoff/g1500/bcjr_tile/bcjr_tile_??.lib"
built     = "build/g1500/tile/views/bcjr_tile_??.lib"

[[rebuilt]]
committed = "handoff/g1500/bcjr_tile/bcjr_tile.sdc"
built     = "build/g1500/tile/views/bcjr_tile.sdc"

[[rebuilt]]
committed = "handoff/g1500/manifest.sha256"
built     = "build/handoff/g1500/manifest.sha256"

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
# grade's build. The checks run in the grade's sub-make, as make
# g1500-checks runs them, with the grade's period given on the command
# line because make exports release 1.2's.

# llr_valid moved straight up to the north edge
[[fault]]
name    = "floorplan_pin_north"
build   = "python3 checks/faults/plant.py def-pin build/g1500/tile/7_dpl.def --pin llr_valid"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 floorplan-tile"
says    = "not on the south edge: llr_valid"
needs   = ["build/g1500/tile/7_dpl.def", "build/g1500/tile/final.def"]

# Second flop of chain 2 fed from the chain's input, so the first leaves it
[[fault]]
name    = "scan_shift_flop_off_chain"
build   = "python3 checks/faults/plant.py netlist-skip build/g1500/tile/final.v --chain 2"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 scan-shift-tile NUM_THREADS=1"
says    = "flops are on no working chain"
needs   = ["build/g1500/tile/final.v"]

# Output beat valid flop fed from its own QN, so no reset reaches it
[[fault]]
name    = "four_state_output_valid"
build   = "python3 checks/faults/plant.py netlist-hold build/g1500/tile/final.v --instance 'u_control.output_valid_q$_DFFE_PP_'"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 four-state-tile NUM_THREADS=1"
says    = "llr_valid known: missed after reset"
needs   = ["build/g1500/tile/final.v"]

# Every LVT cell of the routed grade tile swapped to SLVT
[[fault]]
name    = "vt_mix_tile"
build   = "python3 checks/faults/plant.py def-vt build/g1500/tile/final.def"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 vt-mix"
says    = "FAIL  slvt tile"
needs   = ["build/g1500/tile/final.def", "build/g1500/top/final.def"]

# 10 fF more on the heaviest net that a tile output drives in the grade top
[[fault]]
name    = "tile_load_over_budget"
build   = "python3 checks/faults/plant.py spef-load build/g1500/top/final.spef --add-ff 10"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 tile-load"
says    = "FAIL  tile load"
needs   = ["build/g1500/top/final.spef"]

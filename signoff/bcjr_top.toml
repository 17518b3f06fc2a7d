include = ["signoff/bcjr_top.limits.toml", "signoff/bcjr_top.bumps.toml"]
design  = "design.json"

[files]
synth = "build/top/1_synth.v"
def   = "build/top/final.def"
gds   = "build/top/views/bcjr_top.gds"

# ===============================================================
# Modes
# ===============================================================

[[mode]]
name = "func"
sdc  = ["constraints/bcjr_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bcjr_top.sdc"]

# ===============================================================
# Engine tile
# ===============================================================

[[macro]]
name = "bcjr_tile"
lef  = "build/tile/views/bcjr_tile.lef"
gds  = "build/tile/views/bcjr_tile.gds"
lib  = { SS = "build/tile/views/bcjr_tile_SS.lib", TT = "build/tile/views/bcjr_tile_TT.lib", FF = "build/tile/views/bcjr_tile_FF.lib" }

# ===============================================================
# Port budgets
# ===============================================================

# The scan ports carry no data in func, where scan_en holds every scan
# multiplexer on its functional input; they take the budgets of the sample
# and LLR ports, whose edges they share.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ===============================================================
# Scan
# ===============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties the top's own scan outputs low; flops are swapped to scan flops and stitched in layout"

# ===============================================================
# Structure
# ===============================================================

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds bits 31:30 of the write data; the widest field, REF_LO, ends at bit 29"

# ===============================================================
# Crossings
# ===============================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_tree.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous APB reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_cdc.request", "u_commit_cdc.ack", "u_commit_cdc.config_want", "u_snapshot_cdc.request", "u_snapshot_cdc.ack", "u_snapshot_cdc.core_alive"]
reason = "four-phase request and acknowledge levels, the core's configuration request and its out-of-reset level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_commit_cdc.hold_ref", "u_commit_cdc.hold_shift", "u_commit_cdc.hold_enable"]
reason = "holding register, loaded only while the commit handshake is idle; the core loads it on the rising edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_cdc.snap_seg_in", "u_snapshot_cdc.snap_seg_out", "u_snapshot_cdc.snap_seg_drop", "u_snapshot_cdc.snap_seg_abort", "u_snapshot_cdc.snap_collision", "u_snapshot_cdc.snap_fail"]
reason = "counter snapshot, loaded only on a fresh request, and its fail flag, written at each rising acknowledge; the APB side takes them while its synchronized acknowledge is high. The first acknowledge after a short core reset writes the flag again, and that write can meet the APB side's answer, which the tops built with the reset crossings' patch avoid"

# ===============================================================
# Benches
# ===============================================================

# Counter reads cut by a core reset, swept over the reset's offset from the
# read, at two apb_clk phases.
[[extra_bench]]
top      = "bcjr_reset_read_tb"
files    = ["tests/benches/bcjr_reset_read_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ===============================================================
# Hand-off views
# ===============================================================

# Release 1.2's top is superseded by the top built from patched sources,
# whose views are committed (bcjr_top_eco). The tile views that this top
# places are release 1.6's.
[[rebuilt]]
committed = "handoff/release_1_6/bcjr_tile/bcjr_tile.lef"
built     = "build/tile/views/bcjr_tile.lef"

[[rebuilt]]
committed = "handoff/release_1_6/bcjr_tile/bcjr_tile_??.lib"
built     = "build/tile/views/bcjr_tile_??.lib"

[[rebuilt]]
committed = "handoff/release_1_6/bcjr_tile/bcjr_tile.sdc"
built     = "build/tile/views/bcjr_tile.sdc"

# ===============================================================
# Power
# ===============================================================

[power]
workload = "test=workload"

# ===============================================================
# Planted faults
# ===============================================================

# Each own check below stands for a target that sign-off does not
# measure, and must fail on a fault planted in a copy of the build. The
# timing checks read the flow's netlists and parasitics there, because a
# copy keeps only the report of each sign-off run.

# 100 fF more on the heaviest net that a tile output drives
[[fault]]
name    = "flat_timing_llr_load"
build   = "python3 checks/faults/plant.py spef-load build/top/final.spef --add-ff 100"
command = "make flat-timing-func-SS TIMING_THREADS=1"
says    = "FAIL  llr return"
needs   = ["build/top/final.spef", "build/tile/final.v", "build/tile/final.spef"]

# Last clock wire of a forward state register at 10,000 times its resistance
[[fault]]
name    = "loop_slack_late_clock"
build   = "python3 checks/faults/plant.py spef-wire build/tile/final.spef --pin 'u_forward.metric[5]$_DFF_P_:CLK' --scale 10000"
command = "make loop-slack TIMING_THREADS=1"
says    = "FAIL  u_tile[0] forward"
needs   = ["build/top/final.spef", "build/tile/final.v", "build/tile/final.spef"]

# Clock wire into u_tile[3] at 1,000 times its resistance
[[fault]]
name    = "level_skew_tile_clock"
build   = "python3 checks/faults/plant.py spef-wire build/top/final.spef --pin 'u_tile[3]:core_clk' --scale 1000"
command = "make level-skew-SS TIMING_THREADS=1"
says    = "FAIL  u_tile[3]"
needs   = ["build/top/final.spef", "build/tile/final.v", "build/tile/final.spef"]

# One M5 strap of the tile's run at twice its current
[[fault]]
name    = "block_drop_strap_current"
build   = "make drop-links && python3 checks/faults/plant.py strap-current build/checks/drop_inputs/bcjr_tile/ir/VDD.current.csv --script build/checks/drop_inputs/bcjr_tile/ir/VDD.tcl --scale 2"
command = "make block-drop-links DROP_THREADS=1"
says    = "leaves the pin sites against"

# Die 14 um higher, with the north row of tiles moved up
[[fault]]
name    = "flat_utilization_outline"
build   = "python3 checks/faults/plant.py def-grow build/top/7_dpl.def --north-um 14"
command = "make flat-utilization"
says    = "FAIL  flat utilization"
needs   = ["build/top/7_dpl.def", "build/tile/final.def"]

# Chain 3 cut between u_tile[0] and u_tile[1]
[[fault]]
name    = "scan_shift_tile_cut"
build   = "python3 checks/faults/plant.py netlist-cut build/top/final.v --instance 'u_tile[1]' --bit 3"
command = "make scan-shift-top NUM_THREADS=1"
says    = "chain 3 does not shift as traced"
needs   = ["build/tile/final.v"]

# apb_pready flop fed from its own QN, so no reset reaches it
[[fault]]
name    = "four_state_pready"
build   = "python3 checks/faults/plant.py netlist-hold build/top/final.v --instance 'u_apb_regs.apb_pready$_SDFF_PP0_'"
command = "make four-state-top NUM_THREADS=1"
says    = "apb_pready known: missed after reset"
needs   = ["build/tile/final.v"]

# smp_valid moved to the middle of the north edge
[[fault]]
name    = "floorplan_sample_pin"
build   = "python3 checks/faults/plant.py def-pin build/top/7_dpl.def --pin smp_valid --middle"
command = "make floorplan-top"
says    = "smp_valid not west"
needs   = ["build/top/7_dpl.def", "build/tile/final.def"]

# Every LVT cell of the routed top swapped to SLVT
[[fault]]
name    = "vt_mix_top"
build   = "python3 checks/faults/plant.py def-vt build/top/final.def"
command = "make vt-mix"
says    = "FAIL  slvt top"
needs   = ["build/top/final.def", "build/tile/final.def"]

include = ["signoff/bcjr_top.limits.toml", "signoff/bcjr_top.bumps.toml"]
design  = "designs/bcjr_top_eco.json"

[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/views/bcjr_top.gds"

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
to     = ["u_apb_reset_sync.first_stage", "u_apb_pin_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous APB reset pin into two two-flop synchronizers, the register block's on apb_clk and the commit crossing's on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_cdc.request", "u_commit_cdc.ack", "u_commit_cdc.config_want", "u_snapshot_cdc.request", "u_snapshot_cdc.ack", "u_snapshot_cdc.core_alive"]
reason = "four-phase request and acknowledge levels, the core's configuration request and its out-of-reset level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_commit_cdc.hold_ref", "u_commit_cdc.hold_shift", "u_commit_cdc.hold_enable"]
reason = "holding register, loaded only while the commit handshake is idle; the core loads it on a rising edge of its synchronized request, whose low it saw while the apb_rst_n pin read high"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_cdc.snap_seg_in", "u_snapshot_cdc.snap_seg_out", "u_snapshot_cdc.snap_seg_drop", "u_snapshot_cdc.snap_seg_abort", "u_snapshot_cdc.snap_collision", "u_snapshot_cdc.snap_fail"]
reason = "counter snapshot and its fail flag, written once for each request as the core first acknowledges it, and kept until the request falls, through a core reset too; the APB side takes them while its synchronized acknowledge of that request is high"

# ===============================================================
# Benches
# ===============================================================

# Counter reads cut by a core reset, swept over the reset's offset from the
# read, at two apb_clk phases.
[[extra_bench]]
top      = "bcjr_reset_read_tb"
files    = ["tests/benches/bcjr_reset_read_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The benches of the reset crossings (bcjr_powerup_tb, bcjr_read_fail_tb)
# set and watch the crossings' flops by their hierarchical names, which the
# mutants check's build of the RTL does not keep, so they are no extra
# bench here. make crossing-benches runs them, and the fault
# reset_crossings_unpatched below proves them.

# ===============================================================
# Hand-off views
# ===============================================================

# Release 1.6's committed views of the top at 1.418 GHz and of the tile
# that it places, and the release's manifest, against this build's
[[rebuilt]]
committed = "handoff/release_1_6/bcjr_top/bcjr_top.lef"
built     = "build/eco/views/bcjr_top.lef"

[[rebuilt]]
committed = "handoff/release_1_6/bcjr_top/bcjr_top_??.lib"
built     = "build/eco/views/bcjr_top_??.lib"

[[rebuilt]]
committed = "handoff/release_1_6/bcjr_top/bcjr_top.sdc"
built     = "build/eco/views/bcjr_top.sdc"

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
# Release 1.2's interface
# ===============================================================

# The top is laid out again from release 1.2's sources with the patches of
# eco/, and must drop into the place of release 1.2's top: the same ports,
# pin shapes, pin order and outline.
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the top keeps release 1.2's interface, so a chip takes it in release 1.2's place"

[[goal]]
figure = "die_area_um2"
max = 36891.7

# ===============================================================
# Planted faults
# ===============================================================

# Each own check below stands for a target that sign-off does not
# measure, and must fail on a fault planted in a copy of the build. The
# checks are those of make eco-checks, on this top's own layout and
# netlist. A copy keeps only the report of each sign-off run, so flat
# timing reads the run's netlist and parasitics through links (make
# timing-links), as make eco-checks reads them: the flow's own extraction
# leaves the top's side of the sample inputs at -9.2 ps where sign-off's
# gives +3.4 ps. The loop and skew checks read the flow's files in build/eco.

# 100 fF more on the heaviest net that a tile output drives
[[fault]]
name    = "flat_timing_llr_load"
build   = "make timing-links TIMING_LINK_NAME=bcjr_top_eco && python3 checks/faults/plant.py spef-load build/checks/timing_inputs/bcjr_top_eco/parasitics/SS.spef --add-ff 100"
command = "make timing-links TIMING_LINK_NAME=bcjr_top_eco && make flat-timing-func-SS TIMING_THREADS=1 TIMING_BUILD=$PWD/build/checks/eco_timing TIMING_TOP_NETLIST=$PWD/build/checks/timing_inputs/bcjr_top_eco/layout/final.v TIMING_TOP_SPEF=$PWD/build/checks/timing_inputs/bcjr_top_eco/parasitics/SS.spef"
says    = "FAIL  llr return"
needs   = ["build/tile/final.v", "build/tile/final.spef"]

# Last clock wire of a forward state register at 10,000 times its resistance
[[fault]]
name    = "loop_slack_late_clock"
build   = "python3 checks/faults/plant.py spef-wire build/tile/final.spef --pin 'u_forward.metric[5]$_DFF_P_:CLK' --scale 10000"
command = "make loop-slack TIMING_THREADS=1 TIMING_BUILD=$PWD/build/checks/eco_timing TIMING_TOP_NETLIST=$PWD/build/eco/final.v TIMING_TOP_SPEF=$PWD/build/eco/final.spef"
says    = "FAIL  u_tile[0] forward"
needs   = ["build/eco/final.spef", "build/tile/final.v", "build/tile/final.spef"]

# Clock wire into u_tile[3] at 4,000 times its resistance. That wire is
# shorter in this layout than in release 1.2's, and 1,000 times moved the
# tile by 27 ps, inside the 30 ps limit; 3,000 times moved it by 74 ps.
[[fault]]
name    = "level_skew_tile_clock"
build   = "python3 checks/faults/plant.py spef-wire build/eco/final.spef --pin 'u_tile[3]:core_clk' --scale 4000"
command = "make level-skew-SS TIMING_THREADS=1 TIMING_BUILD=$PWD/build/checks/eco_timing TIMING_TOP_NETLIST=$PWD/build/eco/final.v TIMING_TOP_SPEF=$PWD/build/eco/final.spef"
says    = "FAIL  u_tile[3]"
needs   = ["build/eco/final.spef", "build/tile/final.v", "build/tile/final.spef"]

# One M5 strap of the tile's run at twice its current, under this top's run
[[fault]]
name    = "block_drop_strap_current"
build   = "make drop-links DROP_TOP_NAME=bcjr_top_eco && python3 checks/faults/plant.py strap-current build/checks/drop_inputs/bcjr_tile/ir/VDD.current.csv --script build/checks/drop_inputs/bcjr_tile/ir/VDD.tcl --scale 2"
command = "make block-drop-links DROP_TOP_NAME=bcjr_top_eco DROP_BUILD=$PWD/build/checks/eco_block_drop DROP_THREADS=1"
says    = "leaves the pin sites against"

# Die 14 um higher, with the north row of tiles moved up
[[fault]]
name    = "flat_utilization_outline"
build   = "python3 checks/faults/plant.py def-grow build/eco/final.def --north-um 14"
command = "make flat-utilization FLAT_TOP_DEF=$PWD/build/eco/final.def"
says    = "FAIL  flat utilization"
needs   = ["build/eco/final.def", "build/tile/final.def"]

# Chain 3 cut between u_tile[0] and u_tile[1]
[[fault]]
name    = "scan_shift_tile_cut"
build   = "python3 checks/faults/plant.py netlist-cut build/eco/final.v --instance 'u_tile[1]' --bit 3"
command = "make scan-shift-top NUM_THREADS=1 SIM_TOP_NETLIST=$PWD/build/eco/final.v SIM_BUILD=$PWD/build/checks/eco_sims"
says    = "chain 3 does not shift as traced"
needs   = ["build/tile/final.v"]

# apb_pready flop fed from its own QN, so no reset reaches it
[[fault]]
name    = "four_state_pready"
build   = "python3 checks/faults/plant.py netlist-hold build/eco/final.v --instance 'u_apb_regs.apb_pready$_SDFF_PP0_'"
command = "make four-state-top NUM_THREADS=1 SIM_TOP_NETLIST=$PWD/build/eco/final.v SIM_BUILD=$PWD/build/checks/eco_sims"
says    = "apb_pready known: missed after reset"
needs   = ["build/tile/final.v"]

# Every LVT cell of the routed top swapped to SLVT
[[fault]]
name    = "vt_mix_top"
build   = "python3 checks/faults/plant.py def-vt build/eco/final.def"
command = "make vt-mix VT_TOP_DEF=$PWD/build/eco/final.def"
says    = "FAIL  slvt top"
needs   = ["build/eco/final.def", "build/tile/final.def"]

# Release 1.2's reset crossings put back into the patched copy
[[fault]]
name    = "reset_crossings_unpatched"
build   = "patch -s -R -p1 -d build/eco/source < eco/reset_crossing_rtl.patch"
command = "make crossing-benches NUM_THREADS=1 CROSSING_SOURCE=$PWD/build/eco/source"
says    = "FAIL  bcjr_powerup_tb seed 1"

include = ["signoff/bcjr_top_g1500.limits.toml", "signoff/bcjr_top.bumps.toml"]
design  = "designs/bcjr_top_g1500.json"

[files]
synth = "build/g1500/top/1_synth.v"
def   = "build/g1500/top/final.def"
gds   = "build/g1500/top/views/bcjr_top.gds"

# ===============================================================
# Modes
# ===============================================================

# The constraints take the grade's functional core period in every mode.
[[mode]]
name = "func"
sdc  = ["constraints/bcjr_top.sdc"]
vars = { CORE_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc  = ["constraints/bcjr_top.sdc"]
vars = { CORE_PERIOD_PS = "666" }

# ===============================================================
# Engine tile
# ===============================================================

[[macro]]
name = "bcjr_tile"
lef  = "build/g1500/tile/views/bcjr_tile.lef"
gds  = "build/g1500/tile/views/bcjr_tile.gds"
lib  = { SS = "build/g1500/tile/views/bcjr_tile_SS.lib", TT = "build/g1500/tile/views/bcjr_tile_TT.lib", FF = "build/g1500/tile/views/bcjr_tile_FF.lib" }

# The grade's tile is signed off by its own configuration.
report = "build/signoff/bcjr_tile_g1500/report.json"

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

# The bench with a sixteenth reset offset in reset_phase, which only a
# period below 10 ns / 15 gives (tests/benches/offset_bench.py, written by
# make g1500).
[[extra_bench]]
top      = "bcjr_offset_tb"
files    = ["tb/bcjr_tb_pkg.sv", "build/g1500/bench/bcjr_offset_tb.sv"]
plusargs = ["+test=reset_phase"]

# ===============================================================
# Hand-off views
# ===============================================================

# The grade's committed views of the top and of the tile that it places,
# and the grade's manifest, against this build's
[[rebuilt]]
committed = "handoff/g1500/bcjr_top/bcjr_top.lef"
built     = "build/g1500/top/views/bcjr_top.lef"

[[rebuilt]]
committed = "handoff/g1500/bcjr_top/bcjr_top_??.lib"
built     = "build/g1500/top/views/bcjr_top_??.lib"

[[rebuilt]]
committed = "handoff/g1500/bcjr_top/bcjr_top.sdc"
built     = "build/g1500/top/views/bcjr_top.sdc"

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
# Release 1.2's interface
# ===============================================================

# The top is laid out again from release 1.2's sources with the reset
# crossings' patch, and must drop into the place of release 1.2's top: the
# same ports, pin shapes, pin order and outline.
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
# measure, and must fail on a fault planted in a copy of the grade's
# build. The checks run in the grade's sub-make, as make g1500-checks
# runs them, with the grade's period given on the command line because
# make exports release 1.2's. The timing checks read the flow's netlists
# and parasitics there, because a copy keeps only the report of each
# sign-off run.

# 100 fF more on the heaviest net that a tile output drives. The grade
# tile's output stage, sized for 25 fF, keeps the LLR return above 0, and
# the tile's side of the boundary fails.
[[fault]]
name    = "flat_timing_llr_load"
build   = "python3 checks/faults/plant.py spef-load build/g1500/top/final.spef --add-ff 100"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 flat-timing-func-SS TIMING_THREADS=1"
says    = "FAIL  boundary outputs"
needs   = ["build/g1500/top/final.spef", "build/g1500/tile/final.v", "build/g1500/tile/final.spef"]

# Last clock wire of a forward state register at 10,000 times its resistance
[[fault]]
name    = "loop_slack_late_clock"
build   = "python3 checks/faults/plant.py spef-wire build/g1500/tile/final.spef --pin 'u_forward.metric[5]$_DFF_P_:CLK' --scale 10000"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 loop-slack TIMING_THREADS=1"
says    = "FAIL  u_tile[0] forward"
needs   = ["build/g1500/top/final.spef", "build/g1500/tile/final.v", "build/g1500/tile/final.spef"]

# Clock wire into u_tile[3] at 4,000 times its resistance. That wire is
# shorter in this layout than in release 1.4's, and 1,000 times left the
# tile at +12.8 ps from the top, inside the 30 ps limit; 4,000 times gives
# +58.8 ps.
[[fault]]
name    = "level_skew_tile_clock"
build   = "python3 checks/faults/plant.py spef-wire build/g1500/top/final.spef --pin 'u_tile[3]:core_clk' --scale 4000"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 level-skew-SS TIMING_THREADS=1"
says    = "FAIL  u_tile[3]"
needs   = ["build/g1500/top/final.spef", "build/g1500/tile/final.v", "build/g1500/tile/final.spef"]

# One M5 strap of the grade tile's run at twice its current
[[fault]]
name    = "block_drop_strap_current"
build   = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 drop-links && python3 checks/faults/plant.py strap-current build/g1500/checks/drop_inputs/bcjr_tile_g1500/ir/VDD.current.csv --script build/g1500/checks/drop_inputs/bcjr_tile_g1500/ir/VDD.tcl --scale 2"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 block-drop-links DROP_THREADS=1"
says    = "leaves the pin sites against"

# Die 14 um higher, with the north row of tiles moved up
[[fault]]
name    = "flat_utilization_outline"
build   = "python3 checks/faults/plant.py def-grow build/g1500/top/7_dpl.def --north-um 14"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 flat-utilization"
says    = "FAIL  flat utilization"
needs   = ["build/g1500/top/7_dpl.def", "build/g1500/tile/final.def"]

# Chain 3 cut between u_tile[0] and u_tile[1]
[[fault]]
name    = "scan_shift_tile_cut"
build   = "python3 checks/faults/plant.py netlist-cut build/g1500/top/final.v --instance 'u_tile[1]' --bit 3"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 scan-shift-top NUM_THREADS=1"
says    = "chain 3 does not shift as traced"
needs   = ["build/g1500/tile/final.v"]

# apb_pready flop fed from its own QN, so no reset reaches it
[[fault]]
name    = "four_state_pready"
build   = "python3 checks/faults/plant.py netlist-hold build/g1500/top/final.v --instance 'u_apb_regs.apb_pready$_SDFF_PP0_'"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 four-state-top NUM_THREADS=1"
says    = "apb_pready known: missed after reset"
needs   = ["build/g1500/tile/final.v"]

# smp_valid moved to the middle of the north edge
[[fault]]
name    = "floorplan_sample_pin"
build   = "python3 checks/faults/plant.py def-pin build/g1500/top/7_dpl.def --pin smp_valid --middle"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 floorplan-top"
says    = "smp_valid not west"
needs   = ["build/g1500/top/7_dpl.def", "build/g1500/tile/final.def"]

# Every LVT cell of the routed grade top swapped to SLVT
[[fault]]
name    = "vt_mix_top"
build   = "python3 checks/faults/plant.py def-vt build/g1500/top/final.def"
command = "make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 GRADE_SUFFIX=_g1500 vt-mix"
says    = "FAIL  slvt top"
needs   = ["build/g1500/top/final.def", "build/g1500/tile/final.def"]

# llr_valid of the grade top's abstract moved 1.08 um south, off release 1.2's place
[[fault]]
name    = "boundary_pin_moved"
build   = "python3 checks/faults/plant.py lef-pin build/g1500/top/views/bcjr_top.lef --pin llr_valid --dy-um -1.08"
command = "make g1500-boundary"
says    = "1 moved, first llr_valid"

# Release 1.2's reset crossings put back into the patched copy
[[fault]]
name    = "reset_crossings_unpatched"
build   = "patch -s -R -p1 -d build/g1500/source < eco/reset_crossing_rtl.patch"
command = "make crossing-benches NUM_THREADS=1 CROSSING_SOURCE=$PWD/build/g1500/source CORE_PERIOD_PS=666"
says    = "FAIL  bcjr_powerup_tb seed 1"

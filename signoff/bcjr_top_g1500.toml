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
reason = "counter snapshot and its fail flag, loaded only on the rising edge of the synchronized request; the APB side takes them once its synchronized acknowledge rises"

# ===============================================================
# Benches
# ===============================================================

# Counter reads cut by a core reset, swept over the reset's offset from the
# read, at two apb_clk phases.
[[extra_bench]]
top      = "bcjr_reset_read_tb"
files    = ["tests/benches/bcjr_reset_read_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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

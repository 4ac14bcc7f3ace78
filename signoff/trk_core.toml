include = "signoff/trk_core.limits.toml"
design = "design.json"

# About 77,000 placed cells over 3.4 mm2: every tool gets three times its usual time
patience = 3

[vars]
layout = "final"

[files]
synth = "build/synth/trk_core.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/final.gds"

# The extra rules run on one core; a release over 10,000 cells leaves them out as well. The GDS carries density
# fill on every layer but TopMetal2, which belongs to the chip. The kit's density rules judge the filled chip, so
# they are not part of the block's sign-off: signoff/trk_core_density.toml runs them on the same GDS as a record.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/trk_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_core_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flip-flops for scan flip-flops and stitches the chains after the first placement"

# Crossings between dsp_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.rd_gray", "u_cmd_fifo.wr_gray", "u_rpt_fifo.rd_gray", "u_rpt_fifo.wr_gray"]
reason = "Gray pointers of the command and report FIFOs, stepping one code per word, each through a two-flop synchronizer and one more flop"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.store", "u_rpt_fifo.store"]
reason = "FIFO words written in one domain and read in the other only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "fabric_rst_n"]
modes = ["func"]
gated_by = ["u_dsp_link_rst.cleared_seen", "u_fabric_link_rst.cleared_seen", "u_dsp_link_rst.cleared", "u_fabric_link_rst.cleared"]
reason = "port resets, asserted and released asynchronously: each clears its own domain's reset and link reset synchronizers, and reaches the other domain only through that domain's link reset synchronizer, a capture flop that it clears and two flops on the receiving clock, which carry its assertion as well as its release, and the two flops of the cleared flag that it holds low, whose second flop returns to its own domain through two flops. The other domain's cleared flag, once captured, enables the release of a link reset, and the cleared flag holds itself"

[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_link_rst.cleared", "u_fabric_link_rst.cleared"]
reason = "each domain's flag that its side of the FIFOs was cleared after the other domain's reset, a level that rises once per reset at an edge of its own clock, through a capture flop and one more flop in the other domain's link reset synchronizer"

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/trk_core.lef"
built = "build/views/trk_core.lef"

[[rebuilt]]
committed = "views/trk_core_slow.lib"
built = "build/views/trk_core_slow.lib"

[[rebuilt]]
committed = "views/trk_core_fast.lib"
built = "build/views/trk_core_fast.lib"

[[rebuilt]]
committed = "views/trk_core_func.sdc"
built = "build/views/trk_core_func.sdc"

[[rebuilt]]
committed = "views/trk_core_shift.sdc"
built = "build/views/trk_core_shift.sdc"

[[rebuilt]]
committed = "views/trk_core_spares.csv"
built = "build/views/trk_core_spares.csv"

# Reset bypass in test mode, which the main testbench never enters
[[extra_bench]]
top = "reset_bypass_tb"
files = ["tb/reset_bypass_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_bypass"]

# Release edges of the link resets after resets of any length, at the rated clocks and with dsp_clk slower than
# fabric_clk, which the main testbench never runs
[[extra_bench]]
top = "link_reset_tb"
files = ["tb/link_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=rated", "+test=slow_dsp"]

# Faults planted in the clipping status and in the choice of the due loop updates, which the mutants drawn over the
# whole RTL seldom reach; each must fail a bench run
[[fault]]
patch = "tests/faults/lost_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lost_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/set_on_reload.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lost_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/frozen_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_due.patch"
fails = "bench"

# A link level that falls at once with the other domain's reset, between the edges of its own clock
[[fault]]
patch = "tests/faults/link_at_once.patch"
fails = "bench"

# A link level that leaves its own reset before the other domain has cleared its side of the FIFOs
[[fault]]
patch = "tests/faults/early_release.patch"
fails = "bench"

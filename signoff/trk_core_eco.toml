# Release 1.3.1: the clipping status, a metal-only change on release 1.3's routed database (eco/eco.mk). The RTL,
# specification and model are those of the patched copy; the testbench and the ten bench runs of release 1.3 are
# the locked ones, and the new run clip_status is the copy's.
include = "signoff/trk_core.limits.toml"
design = "build/eco/design.json"

# About 89,000 placed cells over 3.4 mm2: every tool gets three times its usual time
patience = 3

[files]
synth = "build/eco/src/build/synth/trk_core.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# As for release 1.3: the extra rules and the kit's density rules are left out of the block's sign-off
[decks]
extra_rules = false

# The change starts from release 1.3's database as make rebuilds it. Its cells and fill, pins, outline and clock
# tree stay, and so do the wires and vias from Via3 up: the change is drawn on Metal1 to Metal3 and Via1 and Via2, so
# that only those masks are made again. Metal3 is the lowest layer that carries the change's longer wires.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only change wired from spare cells: every base layer, and the masks from Via3 up, are release 1.3's"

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

# Crossings between dsp_clk and fabric_clk, as in release 1.3; the clip flag and its read stay within dsp_clk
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
reason = "port resets, asserted asynchronously and released through the two-flop reset synchronizers of each domain"

# The abstract, the models and the constraints of release 1.3.1 are release 1.3's: the change reaches no port, and
# its paths lie inside the block. The spare table records which spares the patch used.
[[rebuilt]]
committed = "views/trk_core.lef"
built = "build/eco/views/trk_core.lef"

[[rebuilt]]
committed = "views/trk_core_slow.lib"
built = "build/eco/views/trk_core_slow.lib"

[[rebuilt]]
committed = "views/trk_core_fast.lib"
built = "build/eco/views/trk_core_fast.lib"

[[rebuilt]]
committed = "views/trk_core_func.sdc"
built = "build/eco/views/trk_core_func.sdc"

[[rebuilt]]
committed = "views/trk_core_shift.sdc"
built = "build/eco/views/trk_core_shift.sdc"

[[rebuilt]]
committed = "views/eco/trk_core_spares.csv"
built = "build/eco/views/trk_core_spares.csv"

# The change's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Faults planted in the new logic, which the mutants drawn over the whole RTL seldom reach; each must fail a bench run
[[fault]]
patch = "eco/faults/lost_set.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lost_clear.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/set_on_reload.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lost_reset.patch"
fails = "bench"

# Cluster top: sign-off configuration
include = "signoff/pec_cluster.limits.toml"
design = "designs/pec_cluster.json"

# The kit's extra DRC rules run on one core and took about 37 minutes on release 1.3's GDS, against a
# time-out made for the standard deck, so every tool gets twenty times its time.
patience = 20

# cfg_clk is clk divided by two at the chip level and arrives edge-aligned, so paths between the two
# domains are timed and need no synchronizer.
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/pec_cluster/synth/pec_cluster.v"
def = "build/flow/pec_cluster/orfs/results/ihp-sg13g2/pec_cluster/base/6_final.def"
gds = "build/flow/pec_cluster/orfs/results/ihp-sg13g2/pec_cluster/base/6_final.gds"

# Outline of release 1.2, frozen before its routing: a square of side 2,020 um with a 606 x 606 um notch at
# the northeast. It tightens the limits' outline goal, which stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 4080400

# Power at the workload, 15% below release 1.4.1's 73.606 mW (design plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 62.57

[[mode]]
name = "func"
sdc = ["constraints/pec_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_cluster/shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened tile, four copies
[[macro]]
name = "pec_tile"
lef = "build/flow/pec_tile/views/pec_tile.lef"
gds = "build/flow/pec_tile/views/pec_tile.gds"
lib = { slow = "build/flow/pec_tile/views/pec_tile_slow.lib", typical = "build/flow/pec_tile/views/pec_tile_typ.lib", fast = "build/flow/pec_tile/views/pec_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout flow"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from cfg_clk to clk flip-flops does so through a latch open while cfg_clk is low, so that skew between the trees can't break hold in shift"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "addresses are byte addresses of 32-bit words, and the specification ignores bits 1:0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.chain"]
stages = 2
reason = "the core reset is asserted and released through two stages of clk, whose second feeds both the top's third stage and the register inside each tile, so that every register of the domain leaves reset at the same edge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_cfg.chain"]
reason = "the configuration reset is asserted and released through a two-stage synchronizer of cfg_clk"

# Faults of the CFGSTS error flag
[[fault]]
patch = "tests/cases/faults/resp_err_no_cfg_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/resp_err_clear_ignores_data.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/resp_err_decerr_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/resp_err_set_by_okay.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/resp_err_core_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/resp_err_write_errors_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/resp_err_clear_needs_wstrb.patch"
fails = "bench"

# Faults of the clock gates' enables
[[fault]]
patch = "tests/cases/faults/gate_count_misses_loop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/gate_tx_wrong_link.patch"
fails = "bench"

# Loop counters of every thread, set by the host and by SETLC words
[[extra_bench]]
top = "pec_loop_counter_tb"
files = ["tb/pec_isa_pkg.sv", "tb/pec_loop_counter_tb.sv"]
plusargs = ["+test=host", "+test=program"]

# Processing-element tile: sign-off configuration
include = "signoff/pec_tile.limits.toml"
design = "designs/pec_tile.json"

[files]
synth = "build/flow/pec_tile/synth/regs8/pec_tile.v"
def = "build/flow/pec_tile/orfs/results/ihp-sg13g2/pec_tile/base/6_final.def"
gds = "build/flow/pec_tile/orfs/results/ihp-sg13g2/pec_tile/base/6_final.gds"

# Outline of release 1.5, frozen before its closure runs: a die of 642.72 x 642.60 um, 166 rows of core
# (design plan, Sizes and margins). It tightens the limits' outline goal, which keeps the outline frozen at
# RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 413012

# Power at the workload, 15% below release 1.4.1's 10.004 mW (design plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 8.50

[[mode]]
name = "func"
sdc = ["constraints/pec_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_tile/shift.sdc"]

# Port budgets: 1.5 ns of each registered tile port is inside the tile
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.018]
output_ns = [0.0, 6.018]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 38.5]
output_ns = [0.0, 38.5]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the four chains are stitched after the first placement"

# SRAMs of the cluster's testbench, in which the tile is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Loop counters of every thread, set by the host and by SETLC words
[[extra_bench]]
top = "pec_loop_counter_tb"
files = [
  "rtl/pec_reset_sync.sv",
  "rtl/pec_sram_1p256x32.sv",
  "rtl/pec_sram_1p256x16.sv",
  "rtl/pec_sram_2p256x32.sv",
  "rtl/pec_pe_mem.sv",
  "rtl/pec_axil_slave.sv",
  "rtl/pec_cfg_xfer.sv",
  "rtl/pec_router.sv",
  "rtl/pec_stream_in.sv",
  "rtl/pec_stream_out.sv",
  "rtl/pec_cluster.sv",
  "tb/pec_isa_pkg.sv",
  "tb/pec_loop_counter_tb.sv"
]
plusargs = ["+test=host", "+test=program"]

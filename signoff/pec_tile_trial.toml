# Processing-element tile with its trial ECO (eco/pec_tile_trial.patch): sign-off configuration
include = "signoff/pec_tile.limits.toml"
design = "designs/pec_tile_trial.json"

# The ECO's layout, and the patched RTL synthesised as the base is
[files]
synth = "build/eco/pec_tile_trial/synth/pec_tile.v"
def = "build/flow/pec_tile/orfs/results/ihp-sg13g2/pec_tile/eco_trial/6_final.def"
gds = "build/flow/pec_tile/orfs/results/ihp-sg13g2/pec_tile/eco_trial/6_final.gds"

# A metal-only change: every cell, fill included, stays where the release put it, with the same ports,
# pin shapes and outline
[frozen]
start = "build/flow/pec_tile/orfs/results/ihp-sg13g2/pec_tile/base/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]

# Outline of release 1.1, frozen before its closure runs: a die of 654.24 x 653.94 um, 169 rows of core.
# It tightens the limits' outline goal, which keeps the outline frozen at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 427834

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

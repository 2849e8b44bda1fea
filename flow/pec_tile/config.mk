# pec_tile layout settings for OpenROAD-flow-scripts

PEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(PEC_ROOT)/flow/pec_tile
COMMON_FLOW := $(PEC_ROOT)/flow/common

export DESIGN_NAME = pec_tile
export DESIGN_NICKNAME = pec_tile
export PLATFORM = ihp-sg13g2

# Timing
# The flow's constraints leave scan_en free; the POST_CTS hook reads them again once the tree stands.
export TILE_CONSTRAINTS = $(PEC_ROOT)/constraints/pec_tile
export TILE_FLOW_SDC = $(TILE_CONSTRAINTS)/flow.sdc
export SDC_FILE = $(TILE_FLOW_SDC)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Floorplan
# The core is sized in the floorplan hook from the netlist's cell area.
export TILE_UTILIZATION = 52
export TILE_REPAIR_GROWTH = 0.049
export TILE_CORE_MARGIN = 6.0
# Frozen outline of release 1.5: 166 rows, a die of 642.72 x 642.60 um (design plan, Sizes and margins)
export TILE_ROWS = 166
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(TILE_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/check_grid.tcl

# Scan
# The local reset register drives the tile's reset tree, so it stays a plain flip-flop outside the chains.
export SCAN_CHAINS = 4
export SCAN_EXCLUDE = local_rst_n*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(TILE_FLOW)/resize_entry.tcl

# Spares
# Sixteen groups on a 4 x 4 grid, about 160 um apart, so that no cell is much more than 120 um from one. Every
# group holds the gates that small logic changes are made of, and every second one a scan flip-flop of the
# design's own kind, whose clock pin is tied off until an ECO joins it to a leaf of the tree.
export SPARE_GRID = 4 4
export SPARE_FLOPS = 8
export SPARE_CELLS = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
	sg13g2_xor2_1 1 sg13g2_mux2_1 1
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_TIE_FANOUT = 8
export POST_RESIZE_TCL = $(TILE_FLOW)/place.tcl

# Clock tree
# The tree is the plan's, built by the PRE_CTS hook from the placed registers and clock gates, and the tree
# step keeps it. Its own repair is left to the POST_CTS hook, which reads the port budgets against the built
# tree first.
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl

# Hold repair aims 0.13 ns past the clock at both corners, so that sign-off at the fast corner keeps the
# release's 0.10 ns. In run S5 sign-off read the same hold slack as the flow's margin.
export HOLD_SLACK_MARGIN = 0.13

# Setup repair aims 0.15 ns past the clock, for the release's 0.10 ns at sign-off. The tile's wires are
# short, and on run S3's layout sign-off's extraction at the slow corner read its 400 worst endpoints at
# most 0.02 ns later than the global route's estimates did.
export SETUP_SLACK_MARGIN = 0.15

# Routing layers
# Metal5 carries only the grid and its pins, and belongs to the cluster otherwise.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export FASTROUTE_TCL = $(TILE_FLOW)/fastroute.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/antennas.tcl
export TILE_DIODE_CELL = sg13g2_antennanp

# Fill
# Decap cells break the kit's Metal1 spacing rule (M1.b), so only plain fill cells go into the rows.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

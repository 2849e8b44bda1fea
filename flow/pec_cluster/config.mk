# pec_cluster layout settings for OpenROAD-flow-scripts

PEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export CLUSTER_FLOW := $(PEC_ROOT)/flow/pec_cluster

export DESIGN_NAME = pec_cluster
export DESIGN_NICKNAME = pec_cluster
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# Macros
# The tile's abstract and timing views come from its own placed layout.
export CLUSTER_TILE_VIEWS ?= $(PEC_ROOT)/build/flow/pec_tile/views
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(CLUSTER_TILE_VIEWS)/pec_tile.lef
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(CLUSTER_TILE_VIEWS)/pec_tile.gds
export LOAD_ADDITIONAL_FILES = 0

# Timing
# The flow's constraints leave scan_en free; CLUSTER_FLOW_SDC names them for the hooks, which outlive SDC_FILE.
export CLUSTER_CONSTRAINTS = $(PEC_ROOT)/constraints/pec_cluster
export SDC_FILE = $(CLUSTER_CONSTRAINTS)/flow.sdc
export CLUSTER_FLOW_SDC = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	$(CLUSTER_TILE_VIEWS)/pec_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
	$(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib
export HOLD_SLACK_MARGIN = 0.1

# Setup repair aims 0.2 ns past the clock. On the routed layout of run S3, sign-off's extraction at the slow
# corner read the 600 worst endpoints 0.16 ns later than the global route's estimates did (median), and three
# quarters of them at most 0.20 ns later. Most of it is the slow corner's 12 % more capacitance, which the
# nominal estimates leave out.
export SETUP_SLACK_MARGIN = 0.2

# Outline and pins
# A square of side 2,020 um with its northeast 30% by 30% cut out as a notch (release 1.2). The plan's Sizes
# and margins derives it from the wires between the north arm and the rest: the column between the NE tile
# and the notch must be about 61 um wide, and the tile grid with its west margin is 1,353.2 um across.
# The outline hook cuts the notch and places every pin, partly on the notch's inner edges, which the pin
# placer can't reach. Given as the footprint script, it also keeps the pin placer off them.
export DIE_AREA = 0 0 2020 2020
# Tile frames: release 1.2's tile die, in whose inner corners the smaller tiles of release 1.5 stand, so that
# the channels, SRAMs, pins and straps stay where release 1.2 put them (macros.tcl, pins.tcl, pdn.tcl)
export CLUSTER_TILE_FRAME = 654.24 653.94
export CORE_AREA = 4.8 3.78 2015.04 2014.74
export MAKE_TRACKS = $(CLUSTER_FLOW)/tracks.tcl
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 0

# Macros
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
export TAPCELL_TCL = $(CLUSTER_FLOW)/rows.tcl

# Scan
# The reset synchronizers' seven flip-flops stay out of the chains.
export SCAN_CHAINS = 6
export SCAN_FIRST_CHAIN = 16
export SCAN_EXCLUDE = u_rst_core* u_rst_cfg*
export SCAN_EXCLUDED_COUNT = 7
export SCAN_DOMAIN_ORDER = cfg_clk clk
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_PORT_BUFFER = sg13g2_buf_2
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl

# Power grid
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW)/grid_check.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/place.tcl
export POST_RESIZE_TCL = $(CLUSTER_FLOW)/repair.tcl

# Spares
# Eighteen groups, about 1% of the placed cells, shared out over the south channel, the north arm and the east
# arm by their cells. Each holds the gates that small logic changes are made of and a scan flip-flop of the
# design's own kind, whose clock pin is tied off until an ECO joins it to a leaf of clk or cfg_clk.
export PRE_RESIZE_TCL = $(CLUSTER_FLOW)/spares.tcl
export SPARE_GROUPS = 18
export SPARE_FLOPS = 18
export SPARE_CELLS = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
	sg13g2_xor2_1 1 sg13g2_mux2_1 1
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_TIE_FANOUT = 8

# Clock tree
# Liberty's fanout limit of 8 holds on the tree too. Repair waits for the tree's own hook, which reads the
# constraints again so that the port budgets follow the tree.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts.tcl

# Routing layers
# TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(CLUSTER_FLOW)/fastroute.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/antennas.tcl
export CLUSTER_DIODE_CELL = sg13g2_antennanp
# A diode farther than this from every other pin of its net is left behind by a repair
export CLUSTER_DIODE_REACH = 20

# Detailed routing
# Fill goes in ahead of the router, so the flow's own fill step after it has nothing to add.
export PRE_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/route_entry.tcl
export POST_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/route_exit.tcl
# Nets routed again at the end of the route stage, whose first routes sign-off's routing check failed
# (none in this netlist)
export CLUSTER_REROUTE_NETS =
export ROUTE_SETUP_FLOOR = -0.2
export CLUSTER_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export FILL_CELLS =

# Hold on the routed wires
# The exit hook repairs hold once more on extracted wires, with the kit's spread of capacitance at each corner
# as sign-off extracts them. With the earlier repairs' margin of 0.1 ns here, sign-off's own extractor read the
# worst SRAM pin 0.009 ns below ours on the same layout (0.095 against 0.104 ns), so this margin is 15 ps higher.
export CLUSTER_EXTRACTION_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export CLUSTER_CAPACITANCE_SCALES = slow 1.12 fast 0.88
export CLUSTER_ROUTED_HOLD_MARGIN = 0.115

# The same rounds repair setup to 0.5 ns on the extracted wires. Without it, the hold and slew repair of the
# rounds left a long net from the stream settings to the input feeder driven by a small buffer, and the
# worst setup slack fell from S6's 1.16 to 0.20 ns at sign-off.
export CLUSTER_ROUTED_SETUP_MARGIN = 0.5

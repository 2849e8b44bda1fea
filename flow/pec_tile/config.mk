# pec_tile layout settings for OpenROAD-flow-scripts

PEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(PEC_ROOT)/flow/pec_tile
COMMON_FLOW := $(PEC_ROOT)/flow/common

export DESIGN_NAME = pec_tile
export DESIGN_NICKNAME = pec_tile
export PLATFORM = ihp-sg13g2

# Timing
export SDC_FILE = $(PEC_ROOT)/constraints/pec_tile/func.sdc
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Floorplan
# The core is sized in the floorplan hook from the netlist's cell area.
export TILE_UTILIZATION = 52
export TILE_REPAIR_GROWTH = 0.06
export TILE_CORE_MARGIN = 6.0
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/check_grid.tcl

# Scan
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TILE_FLOW)/place.tcl

# Routing layers
# Metal5 carries only the grid and its pins, and belongs to the cluster otherwise.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

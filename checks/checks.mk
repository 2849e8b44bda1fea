# The project's own checks on the final layout, for the targets that sign-off does not measure.
# Uses the variables of tools/tools.mk, tools/cluster.mk and tools/checks.mk.
#
#   make checks              every check below
#   make check-scan-shift    scan shift simulation through every chain of the tile and the cluster
#   make check-rf-gating     register-file flip-flops behind clock gates, and the tile's gated share
#   make check-gating-cluster  the cluster's gated share of its own flip-flops
#   make check-chains        scan chain count and balance of the tile and the cluster
#   make check-topmetal2     no TopMetal2 in the cluster, and the kit's TM2.bR
#   make check-flat-timing   the cluster with its tiles, from sign-off's netlists and parasitics
#   make check-utilization   tile utilization at placement, and the routed figure beside it
#   make check-channels      channels between the tiles on the final layout, by the cluster's floorplan check
#   make check-spares        spare groups of both levels: share of the placed cells, reach, and free spares
#   make check-faults        each check on a bad copy of its input, where it must fail
#
# CHECK_STAGE picks the flow's database (6_final by default, 3_place while the layout is young).

include tools/checks.mk

CHECK_BUILD := build/checks
CHECK_STAGE ?= 6_final
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call require,FILE,CHECK) fails with the name of a missing input
require = test -e $(1) || { echo "$(2): FAIL, $(1) does not exist"; exit 1; }

# $(call expect_failure,NAME,COMMAND,PATTERN) passes only when the check fails on its bad input and says why
expect_failure = ( $(2) ) > $(CHECK_BUILD)/faults/$(1).log 2>&1; status=$$?; cat $(CHECK_BUILD)/faults/$(1).log; \
	if [ $$status -ne 0 ] && grep -q -e '$(3)' $(CHECK_BUILD)/faults/$(1).log; \
	then echo "$(1) fault: the check failed on its bad input, as it must"; \
	else echo "$(1) fault: FAIL, the check did not fail on its bad input"; exit 1; fi

# The latest database of a level, which the fault targets spoil
latest_database = $(lastword $(sort $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))))

# Kit views
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_LEFS := $(TECH_LEF) $(SC_LEF)
CHECK_CLUSTER_LEFS = $(CHECK_LEFS) $(foreach macro,$(CLUSTER_SRAMS),$(SRAM_KIT)/lef/$(macro).lef) \
	$(CLUSTER_TILE_VIEWS)/pec_tile.lef
CHECK_SRAM_MODELS := $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_KIT)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(CLUSTER_SRAMS),$(SRAM_KIT)/verilog/$(macro).v)

.PHONY: checks check-scan-shift check-scan-shift-tile check-scan-shift-cluster check-rf-gating check-gating-cluster check-chains \
	check-chains-tile check-chains-cluster check-topmetal2 check-flat-timing check-utilization check-channels \
	check-spares check-faults check-scan-shift-fault check-rf-gating-fault check-chains-fault check-topmetal2-fault \
	check-flat-timing-fault check-utilization-fault check-channels-fault check-spares-fault

# Every check runs, and the target fails if any of them failed
CHECKS := check-scan-shift-tile check-scan-shift-cluster check-rf-gating check-gating-cluster check-chains-tile check-chains-cluster \
	check-topmetal2 check-flat-timing check-utilization check-channels check-spares
# A miss listed in signoff/pending is reported as open and does not fail the target.
checks:
	@mkdir -p $(CHECK_BUILD); failed=""; open=""; for check in $(CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check \
	    > $(CHECK_BUILD)/$$check.out 2>&1 || failed="$$failed $$check"; cat $(CHECK_BUILD)/$$check.out; \
	  if grep -q "OPEN (signoff/pending" $(CHECK_BUILD)/$$check.out; then open="$$open $$check"; fi; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "checks: passed, open in signoff/pending:$$open"; else echo "checks: all passed"; fi

# Netlists of the chosen stage
CHECK_TILE := $(CHECK_BUILD)/pec_tile/$(CHECK_STAGE)
CHECK_CLUSTER := $(CHECK_BUILD)/pec_cluster/$(CHECK_STAGE)

$(CHECK_TILE)/netlist.v: FORCE
	@$(call require,$(TILE_RESULTS)/$(CHECK_STAGE).odb,netlist)
	@mkdir -p $(@D)
	@$(call check_step,flow/common/write_netlist.tcl,$@.log,DATABASE=$(TILE_RESULTS)/$(CHECK_STAGE).odb NETLIST=$@ REMOVE_PORTS=)

$(CHECK_CLUSTER)/netlist.v: FORCE
	@$(call require,$(CLUSTER_RESULTS)/$(CHECK_STAGE).odb,netlist)
	@mkdir -p $(@D)
	@$(call check_step,flow/common/write_netlist.tcl,$@.log,DATABASE=$(CLUSTER_RESULTS)/$(CHECK_STAGE).odb NETLIST=$@ REMOVE_PORTS=)

# Scan chains, traced port to port
# The cluster's chains 0 to 15 pass through the tiles and take their lengths from the tile's table.
TILE_TRACE = NETLIST=$(1) TOP=pec_tile LEFS='$(CHECK_LEFS)' CHAINS=4 OWN='0 1 2 3'
CLUSTER_TRACE = NETLIST=$(1) TOP=pec_cluster LEFS='$(CHECK_CLUSTER_LEFS)' CHAINS=22 OWN='16 17 18 19 20 21' \
	BLOCK_TABLE=$(CHECK_TILE)/chains.txt

$(CHECK_TILE)/chains.txt: $(CHECK_TILE)/netlist.v checks/chains.tcl
	@$(call check_step,checks/chains.tcl,$@.log,$(call TILE_TRACE,$<) TABLE=$@)

$(CHECK_CLUSTER)/chains.txt: $(CHECK_CLUSTER)/netlist.v $(CHECK_TILE)/chains.txt checks/chains.tcl
	@$(call check_step,checks/chains.tcl,$@.log,$(call CLUSTER_TRACE,$<) TABLE=$@)

check-chains: check-chains-tile check-chains-cluster

check-chains-tile: $(CHECK_TILE)/netlist.v
	@$(call check_script,checks/chains.tcl,$(CHECK_TILE)/check_chains.log,\
		$(call TILE_TRACE,$<) TABLE=$(CHECK_TILE)/check_chains.txt TARGET=4)

check-chains-cluster: $(CHECK_CLUSTER)/netlist.v $(CHECK_TILE)/chains.txt
	@$(call check_script,checks/chains.tcl,$(CHECK_CLUSTER)/check_chains.log,\
		$(call CLUSTER_TRACE,$<) TABLE=$(CHECK_CLUSTER)/check_chains.txt TARGET=6)

# Cell models from the kit's Liberty; the clock gates and latches are modelled in checks/scan_cells.v
$(CHECK_BUILD)/cells.v: $(SLOW_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; delete sg13g2_dlh* sg13g2_dll*; write_verilog -noattr $@" \
		> $(CHECK_BUILD)/cells.log 2>&1 || { tail -20 $(CHECK_BUILD)/cells.log; exit 1; }

# Scan shift simulation
# How it was seen to fail: check-scan-shift-fault ties one flip-flop's scan enable low, which the trace
# cannot see. On the final tile that chain alone failed (1 of 4), and the other three passed.
SCAN_SIM_SOURCES := $(CHECK_BUILD)/cells.v checks/scan_cells.v

$(CHECK_TILE)/scan/Vscan_shift_tb: $(SCAN_SIM_SOURCES) $(CHECK_TILE)/netlist.v checks/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(CHECK_VERILATE) $(CHECK_VERILATE_FLAGS) --top-module scan_shift_tb -Mdir $(@D) $^ > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

$(CHECK_CLUSTER)/scan/Vscan_shift_tb: $(SCAN_SIM_SOURCES) $(CHECK_SRAM_MODELS) $(CHECK_TILE)/netlist.v \
		$(CHECK_CLUSTER)/netlist.v checks/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(CHECK_VERILATE) $(CHECK_VERILATE_FLAGS) -DCLUSTER --top-module scan_shift_tb -Mdir $(@D) $^ > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# $(call scan_shift,SIMULATION,TABLE,LOG)
scan_shift = $(1) +chains=$(2) > $(3) 2>&1; status=$$?; grep -e '^chain' -e 'SCAN SHIFT' $(3); \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(3)

check-scan-shift: check-scan-shift-tile check-scan-shift-cluster

check-scan-shift-tile: $(CHECK_TILE)/scan/Vscan_shift_tb $(CHECK_TILE)/chains.txt
	@$(call scan_shift,$<,$(CHECK_TILE)/chains.txt,$(CHECK_TILE)/scan/shift.log)

check-scan-shift-cluster: $(CHECK_CLUSTER)/scan/Vscan_shift_tb $(CHECK_CLUSTER)/chains.txt
	@if awk '$$1 >= 16 && $$4 != "stitched" { found = 1 } END { exit !found }' $(CHECK_CLUSTER)/chains.txt; then \
	  echo "scan shift: the cluster's own chains 16 to 21 are not all stitched yet"; fi
	@$(call scan_shift,$<,$(CHECK_CLUSTER)/chains.txt,$(CHECK_CLUSTER)/scan/shift.log)

# Register-file clock gating
# How it was seen to fail: check-rf-gating-fault moves every register-file flip-flop onto clk (0 of 1,024).
check-rf-gating: $(CHECK_TILE)/netlist.v
	@$(call check_script,checks/rf_gating.tcl,$(CHECK_TILE)/rf_gating.log,\
		NETLIST=$< LEFS='$(CHECK_LEFS)' REGISTERS=$$((8 * $(NUM_REGS) * 16)))

check-gating-cluster: $(CHECK_CLUSTER)/netlist.v
	@$(call check_script,checks/rf_gating.tcl,$(CHECK_CLUSTER)/gating.log,\
		NETLIST=$< LEFS='$(CHECK_CLUSTER_LEFS)' TOP=pec_cluster)

# TopMetal2
# How it was seen to fail: check-topmetal2-fault adds two 10 x 100 um TopMetal2 straps 3 um apart to the
# GDS and moves one special wire of the DEF to TopMetal2 (2 shapes, 2 TM2.bR edge pairs, 1 DEF line).
CHECK_CLUSTER_GDS ?= $(CLUSTER_RESULTS)/6_final.gds
CHECK_CLUSTER_DEF ?= $(CLUSTER_RESULTS)/6_final.def

check-topmetal2:
	@$(call require,$(CHECK_CLUSTER_GDS),topmetal2)
	@$(call require,$(CHECK_CLUSTER_DEF),topmetal2)
	@$(CHECK_PYTHON) checks/topmetal2.py --gds $(CHECK_CLUSTER_GDS) --def $(CHECK_CLUSTER_DEF)

# Flat timing from sign-off's final netlists and parasitics
# How it was seen to fail: check-flat-timing-fault gives it the flow's netlists with parasitics of one net,
# and the annotation figure fails.
SIGNOFF_OUT := build/signoff
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TILES := u_tile_sw u_tile_se u_tile_nw u_tile_ne
flat_liberty = $(if $(filter slow,$(1)),$(SLOW_LIB) $(foreach macro,$(CLUSTER_SRAMS),$(SRAM_KIT)/lib/$(macro)_slow_1p08V_125C.lib),\
	$(FAST_LIB) $(foreach macro,$(CLUSTER_SRAMS),$(SRAM_KIT)/lib/$(macro)_fast_1p32V_m55C.lib))
flat_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/$(2)*.spef))

# $(call flat_timing,MODE,CORNER,TILE_NETLIST,TILE_SPEF,TOP_NETLIST,TOP_SPEF)
flat_timing = $(call check_script,checks/flat_timing.tcl,$(CHECK_BUILD)/flat_timing/$(1)_$(2).log,\
	LEFS='$(CHECK_CLUSTER_LEFS)' LIBERTY='$(call flat_liberty,$(2))' BLOCK_NETLIST=$(strip $(3)) \
	BLOCK_SPEF=$(strip $(4)) BLOCK_INSTANCES='$(FLAT_TILES)' TOP_NETLIST=$(strip $(5)) TOP_SPEF=$(strip $(6)) \
	SDC=constraints/pec_cluster/$(1).sdc \
	MODE=$(1) CORNER=$(2) REPORT=$(CHECK_BUILD)/flat_timing/$(1)_$(2).rpt)

# $(call flat_timing_check,TOP) on the sign-off run of the top TOP
flat_timing_check = for level in pec_tile $(1); do \
	  $(call require,$(SIGNOFF_OUT)/$$level/layout/final.v,flat timing) || exit 1; done; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach level,pec_tile $(1),\
	  test -n "$(call flat_spef,$(level),$(corner))" || \
	  { echo "flat timing: FAIL, no $(SIGNOFF_OUT)/$(level)/parasitics/$(corner)*.spef"; exit 1; };)) \
	failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  ( $(call flat_timing,$(mode),$(corner),$(SIGNOFF_OUT)/pec_tile/layout/final.v,$(call flat_spef,pec_tile,$(corner)),\
	  $(SIGNOFF_OUT)/$(1)/layout/final.v,$(call flat_spef,$(1),$(corner))) ) || failed=1;)) \
	exit $$failed

check-flat-timing:
	@mkdir -p $(CHECK_BUILD)/flat_timing
	@$(call flat_timing_check,pec_cluster)

# Utilization and channels
# Utilization is judged on the placed tile, as the specification defines it, and the routed figure is
# printed beside it. The cluster's floorplan check measures the channels from the tiles' outlines and serves
# as it is. How they were seen to fail: check-utilization-fault adds buffers for ten more points, and
# check-channels-fault moves the two eastern tiles 20 um east (49.76 um channels).
check-utilization:
	@$(call require,$(TILE_RESULTS)/3_place.odb,utilization)
	@mkdir -p $(CHECK_TILE)
	@$(call check_script,checks/utilization.tcl,$(CHECK_TILE)/utilization.log,DATABASE=$(TILE_RESULTS)/3_place.odb ROLE=placed)
	@if [ -e $(TILE_RESULTS)/$(CHECK_STAGE).odb ]; then $(call check_script,checks/utilization.tcl,\
		$(CHECK_TILE)/utilization_routed.log,DATABASE=$(TILE_RESULTS)/$(CHECK_STAGE).odb ROLE=routed); fi

# Spares
# The share and the reach are judged on the placed layouts, where the release asks for at least 1% of each
# level's placed cells and, in the tile, no cell more than 120 um from a group. The chosen stage shows what is
# still free. How it was seen to fail: check-spares-fault runs it on the tile before the spares go in.
spare_report = ( $(call check_script,flow/common/spare_report.tcl,$(2).log,DATABASE=$(1) REPORT=$(2) $(3)) ) && cat $(2)

check-spares:
	@$(call require,$(TILE_RESULTS)/3_place.odb,spares)
	@$(call require,$(CLUSTER_RESULTS)/3_place.odb,spares)
	@mkdir -p $(CHECK_TILE) $(CHECK_CLUSTER)
	@$(call spare_report,$(TILE_RESULTS)/3_place.odb,$(CHECK_TILE)/spares_placed.txt,MIN_SHARE=1.0 MAX_DISTANCE=120)
	@$(call spare_report,$(CLUSTER_RESULTS)/3_place.odb,$(CHECK_CLUSTER)/spares_placed.txt,MIN_SHARE=1.0)
	@$(call spare_report,$(TILE_RESULTS)/$(CHECK_STAGE).odb,$(CHECK_TILE)/spares.txt,)
	@$(call spare_report,$(CLUSTER_RESULTS)/$(CHECK_STAGE).odb,$(CHECK_CLUSTER)/spares.txt,)

# Only its four channel items are judged here; the rest of that check belongs to the placed layout.
# $(call channels,DATABASE,OUT)
channels = ( $(call check_script,checks/cluster_floorplan_check.tcl,$(2).log,DATABASE=$(1) CONFIG=$(CLUSTER_CONFIG)) ) \
	> $(2); grep 'tile:channel' $(2) || tail -5 $(2); test "$$(grep -c '^PASS tile:channel' $(2))" -eq 4

check-channels:
	@$(call require,$(CLUSTER_RESULTS)/$(CHECK_STAGE).odb,channels)
	@mkdir -p $(CHECK_CLUSTER)
	@$(call channels,$(CLUSTER_RESULTS)/$(CHECK_STAGE).odb,$(CHECK_CLUSTER)/channels.txt)

# Bad inputs
# Each target spoils the latest database or netlist of its level under build/checks/faults and passes
# only if the check then fails with the message named in it.
FAULTS := $(CHECK_BUILD)/faults
FAULT_TILE_DATABASE = $(call latest_database,$(TILE_RESULTS))
FAULT_CLUSTER_DATABASE = $(call latest_database,$(CLUSTER_RESULTS))

check-faults: check-scan-shift-fault check-rf-gating-fault check-chains-fault check-topmetal2-fault \
	check-flat-timing-fault check-utilization-fault check-channels-fault check-spares-fault cluster-outline-fault

$(FAULTS)/tile.v: FORCE
	@test -n "$(FAULT_TILE_DATABASE)" || { echo "faults: no database of the tile"; exit 1; }
	@mkdir -p $(@D)
	@$(call check_step,flow/common/write_netlist.tcl,$@.log,DATABASE=$(FAULT_TILE_DATABASE) NETLIST=$@ REMOVE_PORTS=)

$(FAULTS)/cluster.v: FORCE
	@test -n "$(FAULT_CLUSTER_DATABASE)" || { echo "faults: no database of the cluster"; exit 1; }
	@mkdir -p $(@D)
	@$(call check_step,flow/common/write_netlist.tcl,$@.log,DATABASE=$(FAULT_CLUSTER_DATABASE) NETLIST=$@ REMOVE_PORTS=)

$(FAULTS)/%_fault.v: $(FAULTS)/tile.v checks/fault_netlist.tcl
	@$(call check_step,checks/fault_netlist.tcl,$@.log,NETLIST=$< LEFS='$(CHECK_LEFS)' OUT=$@ FAULT=$*)
	@grep -h -e 'tied low' -e 'moved to clk' $@.log

$(FAULTS)/drop_enable_chains.txt: $(FAULTS)/drop_enable_fault.v checks/chains.tcl
	@$(call check_step,checks/chains.tcl,$@.log,$(call TILE_TRACE,$<) TABLE=$@)

$(FAULTS)/scan/Vscan_shift_tb: $(SCAN_SIM_SOURCES) $(FAULTS)/drop_enable_fault.v checks/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(CHECK_VERILATE) $(CHECK_VERILATE_FLAGS) --top-module scan_shift_tb -Mdir $(@D) $^ > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

check-scan-shift-fault: $(FAULTS)/scan/Vscan_shift_tb $(FAULTS)/drop_enable_chains.txt
	@$(call expect_failure,scan_shift,$(call scan_shift,$<,$(FAULTS)/drop_enable_chains.txt,$(FAULTS)/scan_shift.sim.log),\
		SCAN SHIFT FAIL)

check-chains-fault: $(FAULTS)/cut_chain_fault.v
	@$(call expect_failure,chains,$(call check_script,checks/chains.tcl,$(FAULTS)/chains.run.log,\
		$(call TILE_TRACE,$<) TABLE=$(FAULTS)/cut_chain_chains.txt TARGET=4),3 stitched of 4)

check-rf-gating-fault: $(FAULTS)/bypass_gates_fault.v
	@$(call expect_failure,rf_gating,$(call check_script,checks/rf_gating.tcl,$(FAULTS)/rf_gating.run.log,\
		NETLIST=$< LEFS='$(CHECK_LEFS)' REGISTERS=$$((8 * $(NUM_REGS) * 16))),behind a clock gate.*FAIL)

# The final GDS if there is one, or else the latest DEF streamed with the kit's layer map
check-topmetal2-fault:
	@mkdir -p $(FAULTS)
	@def=$(if $(wildcard $(CHECK_CLUSTER_DEF)),$(CHECK_CLUSTER_DEF),$(FAULT_CLUSTER_DATABASE:.odb=.def)); \
	layout=$(if $(wildcard $(CHECK_CLUSTER_GDS)),$(CHECK_CLUSTER_GDS),$$def); \
	$(CHECK_PYTHON) checks/topmetal2_fault.py --layout $$layout --def $$def \
		$(foreach lef,$(CHECK_CLUSTER_LEFS),--lef $(abspath $(lef))) \
		--map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
		--gds-out $(FAULTS)/topmetal2.gds --def-out $(FAULTS)/topmetal2.def > $(FAULTS)/topmetal2_fault.log 2>&1 \
		|| { cat $(FAULTS)/topmetal2_fault.log; exit 1; }
	@$(call expect_failure,topmetal2,$(CHECK_PYTHON) checks/topmetal2.py --gds $(FAULTS)/topmetal2.gds \
		--def $(FAULTS)/topmetal2.def,TM2.bR.*FAIL)

check-flat-timing-fault: $(FAULTS)/tile.v $(FAULTS)/cluster.v
	@printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "pec_cluster"' '*DIVIDER /' '*DELIMITER :' \
		'*BUS_DELIMITER [ ]' '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
		'*D_NET clk 0.001' '*CONN' '*P clk I' '*END' > $(FAULTS)/one_net.spef
	@mkdir -p $(CHECK_BUILD)/flat_timing
	@$(call expect_failure,flat_timing,$(call flat_timing,func,slow,$(FAULTS)/tile.v,$(FAULTS)/one_net.spef,\
		$(FAULTS)/cluster.v,$(FAULTS)/one_net.spef),without parasitics.*FAIL)

check-utilization-fault:
	@test -n "$(FAULT_TILE_DATABASE)" || { echo "faults: no database of the tile"; exit 1; }
	@mkdir -p $(FAULTS)
	@$(call check_script,checks/fault_layout.tcl,$(FAULTS)/crowd_core.log,\
		DATABASE=$(FAULT_TILE_DATABASE) OUT=$(FAULTS)/crowd_core.odb FAULT=crowd_core)
	@$(call expect_failure,utilization,$(call check_script,checks/utilization.tcl,$(FAULTS)/utilization.run.log,\
		DATABASE=$(FAULTS)/crowd_core.odb ROLE=placed PENDING=/dev/null),target 52% +- [0-9.]*: FAIL)

check-spares-fault:
	@$(call require,$(TILE_RESULTS)/3_3_place_gp.odb,spares)
	@mkdir -p $(FAULTS)
	@$(call expect_failure,spares,$(call spare_report,$(TILE_RESULTS)/3_3_place_gp.odb,$(FAULTS)/spares.txt,\
		MIN_SHARE=1.0),no spare cells)

check-channels-fault:
	@test -n "$(FAULT_CLUSTER_DATABASE)" || { echo "faults: no database of the cluster"; exit 1; }
	@mkdir -p $(FAULTS)
	@$(call check_script,checks/fault_layout.tcl,$(FAULTS)/spread_tiles.log,\
		DATABASE=$(FAULT_CLUSTER_DATABASE) OUT=$(FAULTS)/spread_tiles.odb FAULT=spread_tiles)
	@$(call expect_failure,channels,$(call channels,$(FAULTS)/spread_tiles.odb,$(FAULTS)/channels.txt),FAIL tile:channel)

# Placed design, for CI: constraints that bind, a clean check_setup, legal macros, connected supplies
# How it was seen to fail: check-placed-fault reads the tile with an SDC line that names a missing port, and
# the cluster with one SRAM unplaced and one cell's ground pin cut.
CLUSTER_PLACED_LIBS = $(SLOW_LIB) $(CLUSTER_MACRO_LIBS)

.PHONY: check-placed check-placed-tile check-placed-cluster check-placed-fault
check-placed: check-placed-tile check-placed-cluster

check-placed-tile: $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(CHECK_BUILD)
	@$(call check_script,checks/placed_design.tcl,$(CHECK_BUILD)/placed_tile.log,\
		LIBERTY='$(SLOW_LIB)' DATABASE=$< SDC=$(TILE_SDC))

check-placed-cluster: $(CLUSTER_RESULTS)/3_place.odb
	@mkdir -p $(CHECK_BUILD)
	@$(call check_script,checks/placed_design.tcl,$(CHECK_BUILD)/placed_cluster.log,\
		LIBERTY='$(CLUSTER_PLACED_LIBS)' DATABASE=$< SDC=$(CLUSTER_SDC))

check-placed-fault: $(TILE_RESULTS)/3_place.odb $(CLUSTER_RESULTS)/3_place.odb
	@mkdir -p $(CHECK_BUILD)/faults
	@{ cat $(TILE_SDC); echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]'; } > $(CHECK_BUILD)/faults/placed_tile.sdc
	@$(call expect_failure,placed_tile,$(call check_script,checks/placed_design.tcl,$(CHECK_BUILD)/faults/placed_tile_run.log,\
		LIBERTY='$(SLOW_LIB)' DATABASE=$(TILE_RESULTS)/3_place.odb SDC=$(CHECK_BUILD)/faults/placed_tile.sdc),FAIL constraints match)
	@$(call check_step,checks/fault_placed.tcl,$(CHECK_BUILD)/faults/placed_cluster_make.log,\
		DATABASE=$(CLUSTER_RESULTS)/3_place.odb OUT=$(CHECK_BUILD)/faults/placed_cluster.odb)
	@$(call expect_failure,placed_cluster,$(call check_script,checks/placed_design.tcl,$(CHECK_BUILD)/faults/placed_cluster_run.log,\
		LIBERTY='$(CLUSTER_PLACED_LIBS)' DATABASE=$(CHECK_BUILD)/faults/placed_cluster.odb SDC=$(CLUSTER_SDC)),FAIL macros legal)

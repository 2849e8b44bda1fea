# Eriskay-PEC: build, checks and hand-off views
#
#   make bench           testbench runs in Verilator, as sign-off runs them
#   make model           Murphi models of the communication registers
#   make formal          proofs that the mutants which no legal input can catch are equivalent
#   make tile-place      tile from synthesis through placement
#   make cluster-place   cluster from synthesis through placement
#   make early           sign-off's early checks on both levels
#   make ci              what CI runs on every landing
#   make signoff         both levels to GDS, both sign-offs and the own checks
#   make handoff         hand-off views of both levels in build/handoff, and their checks
#   make handoff-faults  each hand-off check on a spoiled view, where it must fail
#   make worst-paths     worst ten setup and hold paths of each level, mode and corner, after sign-off
#   make hop-paths       worst hops between the southern tiles and their SRAMs or the router, after sign-off
#   make crossings       signals between the cluster's floorplan regions, as the plan counts them
#   make register-table  every register group of both levels at the workload: enable, load rate, power
#   make power-breakdown each level's power by kind and unit from its last whole sign-off, against BEFORE if set
#   make clock-tree-report   the tile's clock tree at slow and fast and its power at typical, after sign-off
#   make scan-enable-report  the tile's scan_en tree in shift mode at slow, after sign-off and hand-off
#   make clock-tree-picture  the tile's clock tree drawn over its layout, after clock-tree-report
#   make clock-reports-fault each of those reports on a spoiled input, where it must fail
#   make spare-pictures      each level's spare cells drawn over its placed layout
#   make eco-trial       the trial ECO of each level on the routed databases, with their sign-off runs
#   make eco-fault       the ECO stage on a change that no spare within reach can take, where it must fail

SHELL := /bin/bash
.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Magic, which sign-off's LVS runs, crashed with signal 11 when HOME was unset
HOME ?= /tmp
export HOME

include tools/tools.mk
include tools/cluster.mk
include tb/bench.mk
include tools/sim.mk
include model/model.mk
include checks/checks.mk
include formal/formal.mk
include tools/eco.mk
include flow/power/power.mk

.PHONY: help early early-tile early-cluster signoff-function ci

help:
	@sed -n 's/^#   //p' Makefile

# Sign-off's early checks: constraints and taps in every mode and corner
early: early-tile early-cluster

early-tile: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/pec_tile.toml --early $(TILE_RESULTS)/3_place.def

early-cluster: $(CLUSTER_RESULTS)/3_place.odb $(TILE_VIEWS)/pec_tile_typ.lib
	signoff run signoff/pec_cluster.toml --early $(CLUSTER_RESULTS)/3_place.def

# Sign-off's function group on the sources alone
signoff-function:
	signoff run signoff/pec_cluster.toml --only lock,design,bench,coverage,mutants

ci: signoff-function tile-place tile-equiv tile-check-floorplan cluster-place \
	cluster-check-floorplan check-placed early

# Layout pictures for the documents: the cluster's floorplan and the routed tile
CLUSTER_PICTURE_DEF ?= $(CLUSTER_RESULTS)/6_final.def
TILE_PICTURE_DEF ?= $(TILE_RESULTS)/6_final.def
PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) \
	$(foreach macro,$(CLUSTER_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	$(TILE_VIEWS)/pec_tile.lef
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: pictures
pictures: $(CLUSTER_PICTURE_DEF) $(TILE_PICTURE_DEF)
	@mkdir -p doc/images
	{ $(PICTURE_PYTHON) flow/common/picture.py --def $(CLUSTER_PICTURE_DEF) --lef $(PICTURE_LEFS) \
		--png doc/images/pec_cluster.png --width 480 && \
	  $(PICTURE_PYTHON) flow/common/picture.py --routing --def $(TILE_PICTURE_DEF) --lef $(TECH_LEF) $(SC_LEF) \
		--png doc/images/pec_tile.png --width 400; } > build/pictures.log 2>&1 || { tail build/pictures.log; exit 1; }

# Spare cells over each level's placed layout
SPARE_PICTURES := build/reports/spares

.PHONY: spare-pictures
spare-pictures:
	@mkdir -p $(SPARE_PICTURES)
	@{ $(PICTURE_PYTHON) flow/common/picture.py --spares --def $(TILE_RESULTS)/3_place.def --lef $(TECH_LEF) $(SC_LEF) \
		--png $(SPARE_PICTURES)/pec_tile.png --width 420 && \
	  $(PICTURE_PYTHON) flow/common/picture.py --spares --def $(CLUSTER_RESULTS)/3_place.def --lef $(PICTURE_LEFS) \
		--png $(SPARE_PICTURES)/pec_cluster.png --width 460; } > $(SPARE_PICTURES)/pictures.log 2>&1 \
		|| { tail $(SPARE_PICTURES)/pictures.log; exit 1; }
	@echo "spare pictures: $(SPARE_PICTURES)/pec_tile.png $(SPARE_PICTURES)/pec_cluster.png"

# Worst paths on sign-off's parasitics, from the last whole sign-off of each level
WORST_PATHS := build/reports/worst_paths
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
worst_paths_liberty = $(if $(filter pec_tile,$(1)),$(call corner_liberty,$(2)),\
	$(if $(filter slow,$(2)),$(SLOW_LIB) $(CLUSTER_MACRO_LIBS),$(FAST_LIB) $(CLUSTER_MACRO_LIBS_FAST)))
worst_paths_database = $(if $(filter pec_tile,$(1)),$(TILE_RESULTS),$(CLUSTER_RESULTS))/6_final.odb

# $(call worst_paths_run,LEVEL,MODE,CORNER,DATABASE,SIGNOFF_FOLDER,NAME)
worst_paths_run = $(call layout_script,flow/common/worst_paths.tcl,$(WORST_PATHS)/$(strip $(6))_$(2)_$(3).log,\
	LIBERTY='$(call worst_paths_liberty,$(1),$(3))' DATABASE=$(strip $(4)) SDC=$(abspath constraints/$(1)/$(2).sdc) \
	COUNT=10 SPEF=$(strip $(5))/parasitics/$(SIGNOFF_CORNER_$(3)).spef REPORT=$(WORST_PATHS)/$(strip $(6))_$(2)_$(3).txt)

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_PATHS)
	@$(foreach level,pec_tile pec_cluster,$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call worst_paths_run,$(level),$(mode),$(corner),$(call worst_paths_database,$(level)),\
	    build/signoff/$(level),$(level)) &&))) true
	@grep -H "largest" $(WORST_PATHS)/pec_tile_*_slow.txt $(WORST_PATHS)/pec_cluster_*_slow.txt

# Power by kind of cell and by unit, from sign-off's per-instance power of the last whole run of each level
# BEFORE_TILE and BEFORE_CLUSTER name the sign-off folders of an earlier release to compare with.
POWER_REPORTS := build/reports/power
BEFORE_TILE ?=
BEFORE_CLUSTER ?=

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_REPORTS)
	python3 flow/power/breakdown.py $(BEFORE_TILE) build/signoff/pec_tile --tsv $(POWER_REPORTS)/pec_tile.tsv \
		> $(POWER_REPORTS)/pec_tile.txt || { cat $(POWER_REPORTS)/pec_tile.txt; exit 1; }
	python3 flow/power/breakdown.py $(BEFORE_CLUSTER) build/signoff/pec_cluster \
		$(if $(BEFORE_CLUSTER),--tile-report $(BEFORE_TILE)/report.json) --tile-report build/signoff/pec_tile/report.json \
		--tsv $(POWER_REPORTS)/pec_cluster.tsv > $(POWER_REPORTS)/pec_cluster.txt \
		|| { cat $(POWER_REPORTS)/pec_cluster.txt; exit 1; }
	@cat $(POWER_REPORTS)/pec_tile.txt $(POWER_REPORTS)/pec_cluster.txt

# Signals between the cluster's floorplan regions, on the floorplan's netlist
.PHONY: crossings
crossings: $(CLUSTER_RESULTS)/2_floorplan.odb
	@mkdir -p build/reports
	@$(call layout_script,flow/pec_cluster/crossings.tcl,build/reports/crossings.log,\
	  DATABASE=$(CLUSTER_RESULTS)/2_floorplan.odb REPORT=build/reports/crossings.txt)
	@cat build/reports/crossings.txt

# Hops between the southern tiles and their SRAMs or the router, at both corners on sign-off's parasitics
.PHONY: hop-paths
hop-paths:
	@mkdir -p $(WORST_PATHS)
	@$(foreach corner,slow fast,\
	  $(call layout_script,flow/pec_cluster/hop_paths.tcl,$(WORST_PATHS)/hops_$(corner).log,\
	    LIBERTY='$(call worst_paths_liberty,pec_cluster,$(corner))' DATABASE=$(CLUSTER_RESULTS)/6_final.odb \
	    SDC=$(abspath constraints/pec_cluster/func.sdc) \
	    SPEF=build/signoff/pec_cluster/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
	    REPORT=$(WORST_PATHS)/hops_$(corner).txt) &&) true
	@cat $(WORST_PATHS)/hops_slow.txt $(WORST_PATHS)/hops_fast.txt

# Tile clock tree and scan enable, on sign-off's parasitics and power inputs
# Each report must hold its sections, or the target fails.
CLOCK_REPORTS := build/reports/clock_tree
TILE_SIGNOFF := build/signoff/pec_tile
SIGNOFF_CORNER_typ := typ_1p20V_25C
CLOCK_TREE_TABLE := $(CLOCK_REPORTS)/clk_tree.tsv

# $(call require_sections,REPORT,SECTIONS)
require_sections = for section in $(2); do grep -q "^$$section" $(1) || \
	{ echo "$(1): FAIL, no section '$$section'"; exit 1; }; done

# $(call clock_tree,CORNER,DATABASE,REPORT,TABLE)
clock_tree = $(call layout_script,flow/common/clock_tree_report.tcl,$(patsubst %.txt,%.log,$(strip $(3))),\
	LIBERTY='$(call corner_liberty,$(1))' DATABASE=$(strip $(2)) SDC=$(abspath $(TILE_SDC)) CLOCK=clk CORNER=$(1) \
	SPEF=$(TILE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef REPORT=$(strip $(3)) TREE=$(strip $(4)) \
	OFFSET='$(CLOCK_OFFSET_$(1))')

# The fetch predecode registers see the clock late by plan (design plan, Tile clock tree): 0.12 ns at slow.
# At fast the same delay cells give 0.043 ns, as run S10 measured on sign-off's parasitics (0.112 ns at slow).
CLOCK_OFFSET_slow := u_fetch/queue_pre* 0.120
CLOCK_OFFSET_fast := u_fetch/queue_pre* 0.043

# The power session runs in OpenROAD, whose power figures sign-off reports (tools/README.rst).
# $(call clock_power,SPEF,REPORT)
CLOCK_POWER_TOOL ?= openroad
clock_power = env LEFS='$(TECH_LEF) $(SC_LEF)' DEF=$(TILE_RESULTS)/6_final.def LIBERTY=$(TYP_LIB) SPEF=$(strip $(1)) \
	PORTS_SDC=$(TILE_SIGNOFF)/power/ports.sdc ACTIVITY=$(TILE_SIGNOFF)/activity/activity.tcl \
	TREE=$(CLOCK_TREE_TABLE) SIGNOFF_REPORT=$(TILE_SIGNOFF)/report.json REPORT=$(strip $(2)) \
	$(CLOCK_POWER_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/common/clock_power.tcl \
	> $(patsubst %.txt,%.log,$(strip $(2))) 2>&1 \
	|| { grep -v -e '^\[INFO' -e '^\[WARNING' $(patsubst %.txt,%.log,$(strip $(2))) | tail -20; exit 1; }

# $(call scan_enable,SHIFT_MODEL,REPORT)
scan_enable = $(call layout_script,flow/common/scan_enable_report.tcl,$(patsubst %.txt,%.log,$(strip $(2))),\
	LIBERTY='$(SLOW_LIB)' DATABASE=$(TILE_RESULTS)/6_final.odb SDC=$(abspath constraints/pec_tile/shift.sdc) \
	SPEF=$(TILE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef CORNER=slow SHIFT_MODEL=$(strip $(1)) \
	REPORT=$(strip $(2)))

.PHONY: clock-tree-report scan-enable-report clock-tree-picture clock-reports-fault
clock-tree-report:
	@mkdir -p $(CLOCK_REPORTS)
	@$(foreach corner,slow fast,$(call clock_tree,$(corner),$(TILE_RESULTS)/6_final.odb,\
	  $(CLOCK_REPORTS)/clk_$(corner).txt,$(if $(filter slow,$(corner)),$(CLOCK_TREE_TABLE))) && \
	  $(call require_sections,$(CLOCK_REPORTS)/clk_$(corner).txt,levels insertion cells) &&) true
	@$(call clock_power,$(TILE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_typ).spef,$(CLOCK_REPORTS)/clk_power.txt)
	@$(call require_sections,$(CLOCK_REPORTS)/clk_power.txt,network registers design)
	@cat $(CLOCK_REPORTS)/clk_slow.txt $(CLOCK_REPORTS)/clk_fast.txt $(CLOCK_REPORTS)/clk_power.txt

scan-enable-report:
	@mkdir -p $(CLOCK_REPORTS)
	@$(call scan_enable,$(HANDOFF)/pec_tile_shift_slow.lib,$(CLOCK_REPORTS)/scan_en_slow.txt)
	@$(call require_sections,$(CLOCK_REPORTS)/scan_en_slow.txt,levels pins cells farthest setup)
	@cat $(CLOCK_REPORTS)/scan_en_slow.txt

clock-tree-picture:
	@$(call require,$(CLOCK_TREE_TABLE),clock tree picture)
	@$(PICTURE_PYTHON) flow/common/picture.py --clock-tree $(CLOCK_TREE_TABLE) --def $(TILE_RESULTS)/6_final.def \
		--lef $(TECH_LEF) $(SC_LEF) --png $(CLOCK_REPORTS)/clock_tree.png --width 460
	@echo "clock tree picture: $(CLOCK_REPORTS)/clock_tree.png"

# Spoiled inputs: a scan flip-flop's clock pin off its net, parasitics of the clock net alone in the power
# session, and the functional model, which has no scan_en arc, in place of the shift-mode model. On release
# 1.2 they gave one register unreached, a total of 9.136 mW (-10.11%) and no setup of scan_en.
clock-reports-fault:
	@mkdir -p $(FAULTS)
	@{ sed -n '1,/^\*L_UNIT/p' $(TILE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_typ).spef; \
	   printf '%s\n' '' '*D_NET clk 0.001' '*CONN' '*P clk I' '*END'; } > $(FAULTS)/clock_net.spef
	@$(call check_step,checks/fault_layout.tcl,$(FAULTS)/lift_clock_pin.log,\
		DATABASE=$(TILE_RESULTS)/6_final.odb OUT=$(FAULTS)/lift_clock_pin.odb FAULT=lift_clock_pin)
	@$(call expect_failure,clock_tree,$(call clock_tree,slow,$(FAULTS)/lift_clock_pin.odb,\
		$(FAULTS)/clock_tree.txt,),registers unreached)
	@$(call expect_failure,clock_power,$(call clock_power,$(FAULTS)/clock_net.spef,$(FAULTS)/clock_power.txt),\
		from sign-off)
	@$(call expect_failure,scan_enable,$(call scan_enable,$(HANDOFF)/pec_tile_slow.lib,$(FAULTS)/scan_enable.txt),\
		no rising and falling setup)

# Hand-off views of both levels, their constraints and manifest, and the hand-off checks
include flow/handoff/handoff.mk

.PHONY: signoff

# Every level from its sources to GDS, the tile's whole sign-off run, whose report the cluster's reads, then
# the cluster's, and the own checks
SIGNOFF_THREADS ?= 8

signoff: tile-gds tile-views cluster-gds cluster-views
	signoff run signoff/pec_tile.toml -j $(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory cluster-whole-signoff
	$(MAKE) --no-print-directory checks

.PHONY: cluster-whole-signoff
cluster-whole-signoff:
	signoff run signoff/pec_cluster.toml -j $(SIGNOFF_THREADS) > build/signoff_pec_cluster.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" build/signoff_pec_cluster.log; exit $$status

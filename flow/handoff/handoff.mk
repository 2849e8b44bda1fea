# Hand-off of both levels to chip integration, and its checks
# Uses the variables and macros of tools/tools.mk, tools/cluster.mk and checks/checks.mk.
#
#   make handoff          views of both levels, then build/handoff with its manifest, then the checks below
#   make handoff-checks   the constraints, the cluster's Liberty models in both modes, the cluster's abstract
#                         and the netlists with supplies
#   make handoff-faults   each hand-off check on a bad copy of its input, where it must fail
#
# HANDOFF_RUN names the run in the manifest, and HANDOFF_RELEASE the release.

HANDOFF_RELEASE ?= unreleased
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_RUN ?= unnamed
HANDOFF_LEVELS := pec_tile pec_cluster
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast

# Largest difference between the cluster's Liberty models and the routed cluster, in ns
HANDOFF_TOLERANCE := 0.020

# Hold floors of the constraints check at the fast corner, in ns: the worst hold of every view, and each
# direction's worst hold between clk and cfg_clk at the cluster
HANDOFF_HOLD_FLOOR := 0.08
HANDOFF_CROSSING_HOLD_FLOOR := 0.20

# OpenROAD's static timer reads the hand-off as a chip team will: netlist, Liberty and SPEF, no database.
TIMER := sta

# $(call timer_script,SCRIPT,LOG,SETTINGS) prints what the script printed, less its passing steps
timer_script = env $(3) $(TIMER) -no_init -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
	grep -v '^ok ' $(2); exit $$status

# Views of a level and corner: the kit's cells, and at the cluster the SRAMs and the tile's hand-off model
# $(call handoff_liberty,LEVEL,CORNER[,_shift]) takes the tile's shift model instead.
sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
handoff_liberty = $(call corner_liberty,$(2)) $(if $(filter pec_cluster,$(1)),\
	$(foreach macro,$(CLUSTER_SRAMS),$(SRAM_VIEWS)/$(macro)_$(call sram_corner,$(2)).lib) $(HANDOFF)/pec_tile$(3)_$(2).lib)
level_results = $(if $(filter pec_tile,$(1)),$(TILE_RESULTS),$(CLUSTER_RESULTS))
level_views = $(if $(filter pec_tile,$(1)),$(TILE_VIEWS),$(CLUSTER_VIEWS))
handoff_views = $(addprefix $(call level_views,$(1))/$(1),.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff handoff-files handoff-checks handoff-check-sdc handoff-check-liberty handoff-check-lef \
	handoff-check-supply handoff-faults

handoff: tile-views cluster-views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-files
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-checks

# Hand-off files
# The netlists are written afresh from the routed databases, because the flow's own leave out the antenna
# diodes that the parasitics name. Beside each goes one with the supply ports and every instance's supply
# pins (LEVEL_pg.v). Each mode's constraints are resolved at each corner on that corner's parasitics, so
# that the port budgets carry the mean clock arrival of this layout.
# $(call handoff_sdc,LEVEL,MODE,CORNER)
handoff_sdc = $(call layout_script,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.log,\
	LIBERTY='$(call handoff_liberty,$(1),$(3))' DATABASE=$(call level_results,$(1))/6_final.odb \
	SPEF=$(HANDOFF)/$(1)_$(3).spef SDC=$(abspath constraints/$(1)/$(2).sdc) CORNER=$(3) \
	OUT=$(HANDOFF)/$(1)_$(2)_$(3).sdc)

# Shift models, the tile's first, since the cluster's is timed through it. They are written from the shift
# constraints less the driving cells, as the functional models are, on the hand-off parasitics.
# $(call handoff_shift_model,LEVEL,CORNER)
handoff_shift_model = grep -v "^set_driving_cell" constraints/$(1)/shift.sdc > $(HANDOFF_WORK)/$(1)_shift_views.sdc && \
	$(call layout_script,flow/handoff/shift_model.tcl,$(HANDOFF_WORK)/$(1)_shift_$(2).lib.log,\
	LIBERTY='$(call handoff_liberty,$(1),$(2),_shift)' DATABASE=$(call level_results,$(1))/6_final.odb \
	SPEF=$(HANDOFF)/$(1)_$(2).spef SDC=$(abspath $(HANDOFF_WORK)/$(1)_shift_views.sdc) \
	LIBRARY=$(1)_shift_$(2) LIB_OUT=$(HANDOFF)/$(1)_shift_$(2).lib MODEL_SETTINGS=$(abspath $(MODEL_SETTINGS)))

handoff-files:
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)) $(call level_results,$(level))/6_final.odb,\
	  $(call require,$(view),hand-off) &&)) true
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(call handoff_views,pec_tile) $(call handoff_views,pec_cluster) $(HANDOFF)/
	@$(foreach level,$(HANDOFF_LEVELS),echo "netlist $(level)" && $(call layout_script,flow/handoff/netlist.tcl,\
	  $(HANDOFF_WORK)/$(level).v.log,DATABASE=$(call level_results,$(level))/6_final.odb NETLIST=$(HANDOFF)/$(level).v \
	  SUPPLY_NETLIST=$(HANDOFF)/$(level)_pg.v) &&) true
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),echo "shift model $(level) $(corner)" && \
	  $(call handoff_shift_model,$(level),$(corner)) &&)) true
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  echo "constraints $(level) $(mode) $(corner)" && $(call handoff_sdc,$(level),$(mode),$(corner)) &&))) true
	@grep "^# Resolved" $(HANDOFF)/*_func_*.sdc
	@commit=$$(git describe --always --dirty) && cd $(HANDOFF) && \
	  { echo "# release $(HANDOFF_RELEASE), run $(HANDOFF_RUN)"; echo "# commit $$commit"; sha256sum $$(ls | grep -v '^MANIFEST$$'); } > MANIFEST
	@cat $(HANDOFF)/MANIFEST

# Hand-off checks
# How they were seen to fail: handoff-faults gives the constraints check a copy of the cluster's functional
# SDC with a constraint on a port that does not exist, and one that sources the sign-off helper, and copies of
# the fast functional SDC with 0.2 ns more hold uncertainty on clk (worst hold under its floor) and with 0.3 ns
# of hold uncertainty between the clocks (crossings under theirs); the Liberty
# check a copy of the slow model with 0.1 ns more on the setup arc of link_in_valid, and a copy of the slow
# shift model with as much more on that of scan_in[5]; the abstract check copies of the LEF with
# link_in_valid on the west edge, a TopMetal2 obstruction, an obstruction in the notch, and no OVERLAP
# polygon; and the supply check a tile netlist without its VSS port, and a cluster netlist in which tile
# u_tile_se has no VDD.
handoff-checks:
	@failed=""; for check in handoff-check-sdc handoff-check-liberty handoff-check-lef handoff-check-supply; do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; echo "hand-off checks: all passed"

# $(call handoff_sdc_check,LEVEL,SDC,CORNER,LOG)
handoff_floors = $(if $(filter fast,$(2)),HOLD_FLOOR=$(HANDOFF_HOLD_FLOOR) \
	$(if $(filter pec_cluster,$(1)),CROSSING_HOLD_FLOOR=$(HANDOFF_CROSSING_HOLD_FLOOR)))
handoff_sdc_check = $(call timer_script,checks/handoff_sdc.tcl,$(4),\
	LIBERTY='$(call handoff_liberty,$(1),$(3))' NETLIST=$(HANDOFF)/$(1).v TOP=$(1) SPEF=$(HANDOFF)/$(1)_$(3).spef SDC=$(strip $(2)) \
	$(call handoff_floors,$(1),$(strip $(3))))

handoff-check-sdc:
	@$(call require,$(HANDOFF)/MANIFEST,hand-off constraints)
	@mkdir -p $(HANDOFF_WORK)
	@failed=0; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  ( $(call handoff_sdc_check,$(level),$(HANDOFF)/$(level)_$(mode)_$(corner).sdc,$(corner),\
	  $(HANDOFF_WORK)/check_sdc_$(level)_$(mode)_$(corner).log) ) || failed=1;))) exit $$failed

# $(call handoff_liberty_check,MODE,CORNER,MODEL,TABLE)
# The shift model is held against the cluster with the tile's shift model, the functional one with the tile's own.
handoff_mode = $(if $(filter shift,$(1)),_shift)
handoff_liberty_check = ( $(call timer_script,checks/handoff_liberty.tcl,$(strip $(4)).layout.log,ROLE=layout MODE=$(1) \
	LIBERTY='$(call handoff_liberty,pec_cluster,$(2),$(call handoff_mode,$(1)))' NETLIST=$(HANDOFF)/pec_cluster.v \
	SPEF=$(HANDOFF)/pec_cluster_$(2).spef SDC=$(HANDOFF)/pec_cluster_$(1)_$(2).sdc TABLE=$(strip $(4)) \
	TOLERANCE=$(HANDOFF_TOLERANCE)) ) && \
	( $(call timer_script,checks/handoff_liberty.tcl,$(strip $(4)).model.log,ROLE=model MODE=$(1) MODEL=$(strip $(3)) \
	NETLIST=$(HANDOFF)/pec_cluster.v SDC=$(HANDOFF)/pec_cluster_$(1)_$(2).sdc TABLE=$(strip $(4)) \
	TOLERANCE=$(HANDOFF_TOLERANCE)) )

handoff-check-liberty:
	@$(call require,$(HANDOFF)/MANIFEST,hand-off Liberty)
	@mkdir -p $(HANDOFF_WORK)
	@failed=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),echo "-- $(mode) $(corner)"; \
	  ( $(call handoff_liberty_check,$(mode),$(corner),$(HANDOFF)/pec_cluster$(call handoff_mode,$(mode))_$(corner).lib,\
	  $(HANDOFF_WORK)/liberty_$(mode)_$(corner).txt) ) || failed=1;)) exit $$failed

handoff-check-lef:
	@$(call require,$(HANDOFF)/MANIFEST,hand-off abstract)
	@env LEF=$(HANDOFF)/pec_cluster.lef MACRO=pec_cluster tclsh checks/handoff_lef.tcl

# Netlists with supplies, against the abstracts, the cells' and SRAMs' LEF and the timing netlists
# $(call handoff_supply_check,LEVEL,NETLIST)
handoff_supply_check = env NETLIST=$(strip $(2)) SIGNAL_NETLIST=$(HANDOFF)/$(1).v TOP=$(1) ABSTRACT=$(HANDOFF)/$(1).lef \
	LEFS='$(SC_LEF) $(if $(filter pec_cluster,$(1)),$(foreach macro,$(CLUSTER_SRAMS),$(SRAM_KIT)/lef/$(macro).lef) \
	$(HANDOFF)/pec_tile.lef)' tclsh checks/handoff_supply.tcl

handoff-check-supply:
	@$(call require,$(HANDOFF)/MANIFEST,hand-off supply netlists)
	@failed=0; $(foreach level,$(HANDOFF_LEVELS),( $(call handoff_supply_check,$(level),$(HANDOFF)/$(level)_pg.v) ) \
	  || failed=1;) exit $$failed

# Bad copies, made from the hand-off files at run time
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
handoff_fault = env FAULT=$(strip $(1)) IN=$(strip $(2)) OUT=$(strip $(3)) $(4) tclsh checks/handoff_fault.tcl

handoff-faults:
	@test -e $(HANDOFF)/MANIFEST || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-files
	@mkdir -p $(HANDOFF_FAULTS) $(CHECK_BUILD)/faults
	@$(foreach fault,sdc_port sdc_source,$(call handoff_fault,$(fault),$(HANDOFF)/pec_cluster_func_slow.sdc,\
	  $(HANDOFF_FAULTS)/$(fault).sdc) &&) true
	@$(call expect_failure,handoff_sdc_port,$(call handoff_sdc_check,pec_cluster,$(HANDOFF_FAULTS)/sdc_port.sdc,slow,\
	  $(HANDOFF_FAULTS)/sdc_port.log),port .link_in_spare. not found)
	@$(call expect_failure,handoff_sdc_source,$(call handoff_sdc_check,pec_cluster,$(HANDOFF_FAULTS)/sdc_source.sdc,slow,\
	  $(HANDOFF_FAULTS)/sdc_source.log),source. has no place)
	@$(foreach fault,sdc_hold sdc_crossing,$(call handoff_fault,$(fault),$(HANDOFF)/pec_cluster_func_fast.sdc,\
	  $(HANDOFF_FAULTS)/$(fault).sdc) &&) true
	@$(call expect_failure,handoff_sdc_hold,$(call handoff_sdc_check,pec_cluster,$(HANDOFF_FAULTS)/sdc_hold.sdc,fast,\
	  $(HANDOFF_FAULTS)/sdc_hold.log),worst hold slack .* is below the floor)
	@$(call expect_failure,handoff_sdc_crossing,$(call handoff_sdc_check,pec_cluster,$(HANDOFF_FAULTS)/sdc_crossing.sdc,fast,\
	  $(HANDOFF_FAULTS)/sdc_crossing.log),crossing clk to cfg_clk hold slack .* is below the floor)
	@$(call handoff_fault,liberty_arc,$(HANDOFF)/pec_cluster_slow.lib,$(HANDOFF_FAULTS)/pec_cluster_slow.lib,PIN=link_in_valid)
	@$(call expect_failure,handoff_liberty_arc,$(call handoff_liberty_check,func,slow,$(HANDOFF_FAULTS)/pec_cluster_slow.lib,\
	  $(HANDOFF_FAULTS)/liberty_func_slow.txt),link_in_valid  *clk  *setup .*FAIL)
	@$(call handoff_fault,liberty_arc,$(HANDOFF)/pec_cluster_shift_slow.lib,$(HANDOFF_FAULTS)/pec_cluster_shift_slow.lib,\
	  PIN='scan_in[5]')
	@$(call expect_failure,handoff_liberty_shift_arc,$(call handoff_liberty_check,shift,slow,\
	  $(HANDOFF_FAULTS)/pec_cluster_shift_slow.lib,$(HANDOFF_FAULTS)/liberty_shift_slow.txt),scan_in.5.  *clk  *setup .*FAIL)
	@$(foreach fault,lef_pin lef_topmetal2 lef_notch lef_overlap,$(call handoff_fault,$(fault),$(HANDOFF)/pec_cluster.lef,\
	  $(HANDOFF_FAULTS)/$(fault).lef) &&) true
	@$(call expect_failure,handoff_lef_pin,env LEF=$(HANDOFF_FAULTS)/lef_pin.lef MACRO=pec_cluster tclsh checks/handoff_lef.tcl,\
	  pin link_in_valid is on the W edge)
	@$(call expect_failure,handoff_lef_topmetal2,env LEF=$(HANDOFF_FAULTS)/lef_topmetal2.lef MACRO=pec_cluster \
	  tclsh checks/handoff_lef.tcl,obstruction on TopMetal2)
	@$(call expect_failure,handoff_lef_notch,env LEF=$(HANDOFF_FAULTS)/lef_notch.lef MACRO=pec_cluster \
	  tclsh checks/handoff_lef.tcl,um2 of the notch)
	@$(call expect_failure,handoff_lef_overlap,env LEF=$(HANDOFF_FAULTS)/lef_overlap.lef MACRO=pec_cluster \
	  tclsh checks/handoff_lef.tcl,not one OVERLAP polygon)
	@$(call handoff_fault,supply_port,$(HANDOFF)/pec_tile_pg.v,$(HANDOFF_FAULTS)/supply_port.v)
	@$(call expect_failure,handoff_supply_port,$(call handoff_supply_check,pec_tile,$(HANDOFF_FAULTS)/supply_port.v),\
	  no port VSS)
	@$(call handoff_fault,supply_pin,$(HANDOFF)/pec_cluster_pg.v,$(HANDOFF_FAULTS)/supply_pin.v)
	@$(call expect_failure,handoff_supply_pin,$(call handoff_supply_check,pec_cluster,$(HANDOFF_FAULTS)/supply_pin.v),\
	  u_tile_se (pec_tile) leaves its POWER pin VDD unconnected)
	@echo "hand-off faults: every check failed on its bad input"

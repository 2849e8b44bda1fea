# Metal-only ECOs on the routed databases of both levels, and their trial patches
# Uses the variables and macros of tools/tools.mk, tools/cluster.mk and checks/checks.mk.
#
#   make eco-tile-trial      the tile's trial patch through the ECO stage, its views and its sign-off
#   make eco-cluster-trial   the cluster's trial patch through the ECO stage and its sign-off
#   make eco-tile-views-signoff  the cluster's base layout with the tile trial's views, judged at the cluster
#   make eco-trial           all three
#   make eco-fault           the tile stage with too short a reach, where it must refuse the change

ECO_BUILD := build/eco
ECO_SIGNOFF := build/signoff
ECO_PYTHON ?= python3
ECO_VARIANT := eco_trial

# Spare kinds, and synthesis restricted to them for mapping the cones
ECO_SPARE_KINDS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1
ECO_SYNTH_KEEP := $(ECO_SPARE_KINDS) sg13g2_buf_1 sg13g2_tielo sg13g2_tiehi sg13g2_dfrbpq_1 sg13g2_dfrbp_1 \
	sg13g2_slgcp_1 sg13g2_dllrq_1
ECO_LIB_CELLS := $(shell grep -E '^ *cell *.' $(SLOW_LIB) | grep -o 'sg13g2_[a-z0-9_]*' | sort -u)
ECO_SPARE_DONT_USE := $(SYNTH_DONT_USE) $(filter-out $(ECO_SYNTH_KEEP),$(ECO_LIB_CELLS))

# Each step's wall time goes to the level's times.txt.
# $(call eco_timed,TIMES,STEP,COMMAND)
eco_timed = start=$$(date +%s.%N); $(3); status=$$?; \
	echo "$(2) $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")" >> $(1); exit $$status

# $(call eco_patch,FOLDER,PATCH) copies rtl/ into FOLDER and applies PATCH there
eco_patch = rm -rf $(1)/rtl && mkdir -p $(1) && cp -r rtl $(1)/rtl && \
	patch --no-backup-if-mismatch -s -p1 -d $(1) < $(2)

# $(call eco_dump,DATABASE or NETLIST setting,OUT)
eco_dump = $(call layout_script,flow/eco/netlist_dump.tcl,$(2).log,$(1) OUT=$(2) TOP=$(3) LEFS='$(TECH_LEF) $(SC_LEF) $(4)')

# $(call eco_plan,FOLDER)
eco_plan = $(ECO_PYTHON) flow/eco/cone_plan.py --base $(1)/base.txt --new $(1)/new.txt --liberty $(SLOW_LIB) \
	--spare-kinds '$(ECO_SPARE_KINDS)' --hold 'scan_en=0' --skip-outputs 'scan_out*' \
	--plan $(1)/plan.tcl --report $(1)/plan.txt > $(1)/plan.log 2>&1 || { cat $(1)/plan.log; exit 1; }

# $(call eco_apply,DATABASE,FOLDER,RESULTS,SDC,REACH,LOG)
eco_apply = mkdir -p $(3) && $(call layout_script,flow/eco/eco.tcl,$(6),\
	DATABASE=$(strip $(1)) PLAN=$(strip $(2))/plan.tcl REACH=$(strip $(5)) RESULTS=$(strip $(3)) SDC=$(strip $(4)) REPORT=$(strip $(2))/eco.txt)

# Tile
ECO_TILE := $(ECO_BUILD)/pec_tile_trial
ECO_TILE_PATCH := eco/pec_tile_trial.patch
ECO_TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/pec_tile/$(ECO_VARIANT)
ECO_TILE_REACH ?= 200
ECO_TILE_TIMES := $(ECO_TILE)/times.txt

.PHONY: eco-trial eco-tile-trial eco-tile-layout eco-tile-signoff eco-tile-views eco-tile-views-signoff \
	eco-cluster-trial eco-cluster-layout eco-cluster-signoff eco-fault

eco-trial: eco-tile-trial eco-cluster-trial eco-tile-views-signoff

$(eval $(call content_signature,$(ECO_TILE)/rtl.md5,$(TILE_FILELIST) $(TILE_RTL) $(ECO_TILE_PATCH),))

$(ECO_TILE)/files.f: $(ECO_TILE)/rtl.md5
	@rm -f $(ECO_TILE_TIMES)
	$(call eco_patch,$(ECO_TILE),$(ECO_TILE_PATCH))
	sed -e 's,//.*,,' -e 's,#.*,,' -e '/^ *$$/d' -e 's,^rtl/,$(abspath $(ECO_TILE))/rtl/,' $(TILE_FILELIST) > $@

# Project synthesis, which sign-off's equiv compares the ECO's netlist with
$(ECO_TILE)/synth/pec_tile.v: $(ECO_TILE)/files.f $(TILE_SDC) tools/synth.tcl
	@$(call eco_timed,$(ECO_TILE_TIMES),synthesis,\
	  $(call synthesize,pec_tile,$(ECO_TILE)/files.f,$(TILE_SDC),$(ECO_TILE)/synth,NUM_REGS=$(NUM_REGS),,,rst_n))

$(ECO_TILE)/spare_synth/pec_tile.v: SYNTH_DONT_USE := $(ECO_SPARE_DONT_USE)
$(ECO_TILE)/spare_synth/pec_tile.v: $(ECO_TILE)/files.f $(TILE_SDC) tools/synth.tcl
	@$(call eco_timed,$(ECO_TILE_TIMES),spare_synthesis,\
	  $(call synthesize,pec_tile,$(ECO_TILE)/files.f,$(TILE_SDC),$(ECO_TILE)/spare_synth,NUM_REGS=$(NUM_REGS),,,rst_n))

# Cones and their spares
$(ECO_TILE)/plan.tcl: $(ECO_TILE)/spare_synth/pec_tile.v $(TILE_RESULTS)/6_final.odb flow/eco/netlist_dump.tcl \
		flow/eco/cone_plan.py
	@$(call eco_timed,$(ECO_TILE_TIMES),plan,\
	  $(call eco_dump,DATABASE=$(TILE_RESULTS)/6_final.odb,$(ECO_TILE)/base.txt,pec_tile) && \
	  $(call eco_dump,NETLIST=$(ECO_TILE)/spare_synth/pec_tile.v,$(ECO_TILE)/new.txt,pec_tile) && \
	  $(call eco_plan,$(ECO_TILE)))
	@grep -E "^(registers|gates|kind)" $(ECO_TILE)/plan.txt

$(eval $(call content_signature,$(ECO_TILE)/layout.md5,$(ECO_TILE)/plan.tcl $(TILE_RESULTS)/6_final.odb \
	$(TILE_RESULTS)/6_final.sdc flow/eco/eco.tcl,$(ECO_TILE_REACH) $(TOOL_THREADS)))

$(ECO_TILE_RESULTS)/6_1_fill.odb: $(ECO_TILE)/layout.md5
	@$(call eco_timed,$(ECO_TILE_TIMES),spares_and_route,\
	  $(call eco_apply,$(TILE_RESULTS)/6_final.odb,$(ECO_TILE),$(ECO_TILE_RESULTS),$(TILE_RESULTS)/6_final.sdc,\
	    $(ECO_TILE_REACH),$(ECO_TILE)/eco.log))
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_final.sdc
	@grep -E "^(spares|cells|nets_rerouted)" $(ECO_TILE)/eco.txt

# The flow's own final report and GDS, in the trial's variant
$(ECO_TILE_RESULTS)/6_final.gds: $(ECO_TILE_RESULTS)/6_1_fill.odb
	@$(call eco_timed,$(ECO_TILE_TIMES),final_report_and_gds,\
	  $(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) FLOW_VARIANT=$(ECO_VARIANT) \
	    do-6_report do-gds > $(ECO_TILE)/finish.log 2>&1 || { tail -20 $(ECO_TILE)/finish.log; exit 1; })

$(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/6_final.odb: $(ECO_TILE_RESULTS)/6_final.gds

eco-tile-layout: $(ECO_TILE_RESULTS)/6_final.gds $(ECO_TILE)/synth/pec_tile.v

# Views of the trial tile, as the base's are made, one corner a session
$(ECO_TILE_RESULTS)/pec_tile_%.lib: $(ECO_TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/views.sdc flow/common/views.tcl \
		flow/common/parasitics.tcl
	@$(call eco_timed,$(ECO_TILE_TIMES),views_$*,\
	  $(call layout_script,flow/common/views.tcl,$(ECO_TILE_RESULTS)/views_$*.log,\
	    DATABASE=$< SDC=$(abspath $(TILE_VIEWS)/views.sdc) LIBERTY=$(call corner_liberty,$*) \
	    RC=$(IHP_PLATFORM)/setRC.tcl EXTRACTION_RULES=$(EXTRACTION_RULES) CAPACITANCE_SCALE=$(call capacitance_scale,$*) \
	    CLOCK_TREE_BUILT=1 CORNER=$* SUPPLY_LAYER=Metal5 LIB_OUT=$@ \
	    LEF_OUT=$(if $(filter slow,$*),$(ECO_TILE_RESULTS)/pec_tile.lef)))

$(ECO_TILE_RESULTS)/pec_tile.lef: $(ECO_TILE_RESULTS)/pec_tile_slow.lib

$(ECO_TILE_RESULTS)/pec_tile.gds: $(ECO_TILE_RESULTS)/6_final.gds
	cp $< $@

ECO_TILE_VIEWS := $(foreach corner,slow typ fast,$(ECO_TILE_RESULTS)/pec_tile_$(corner).lib) \
	$(ECO_TILE_RESULTS)/pec_tile.lef $(ECO_TILE_RESULTS)/pec_tile.gds

eco-tile-views: $(ECO_TILE_VIEWS)

# Sign-off of the trial, in its own folder
ECO_CHECKS := frozen,equiv,rtl,routing,antenna,drc,lvs,timing

eco-tile-signoff: eco-tile-layout
	@$(call eco_timed,$(ECO_TILE_TIMES),signoff,\
	  signoff run signoff/pec_tile_trial.toml --only $(ECO_CHECKS) --out $(ECO_SIGNOFF)/pec_tile_trial \
	    -j $(TOOL_THREADS) > $(ECO_TILE)/signoff.log 2>&1; tail -3 $(ECO_TILE)/signoff.log; \
	  grep -q "^SIGNOFF PARTIAL" $(ECO_TILE)/signoff.log)

eco-tile-trial: eco-tile-layout eco-tile-views eco-tile-signoff
	@cat $(ECO_TILE_TIMES)

# The stage with a reach shorter than the distance from any register to its nearest group
ECO_FAULT := $(ECO_BUILD)/fault

eco-fault: $(ECO_TILE)/plan.tcl
	@mkdir -p $(CHECK_BUILD)/faults $(ECO_FAULT)
	@cp $(ECO_TILE)/plan.tcl $(ECO_FAULT)/plan.tcl
	@$(call expect_failure,eco_reach,$(call eco_apply,$(TILE_RESULTS)/6_final.odb,$(ECO_FAULT),\
		$(ECO_FAULT)/results,$(TILE_RESULTS)/6_final.sdc,20,$(ECO_FAULT)/eco.log),no free spare)

# Cluster synthesis with the tile as a black box, layout to GDS, hand-off views, sign-off and the floorplan check.
# Uses the variables and macros of tools/tools.mk.

CLUSTER_FILELIST ?= rtl/files_top.f
CLUSTER_BUILD := build/flow/pec_cluster
CLUSTER_CONFIG := flow/pec_cluster/config.mk
CLUSTER_SDC := constraints/pec_cluster/func.sdc
CLUSTER_SYNTH := $(CLUSTER_BUILD)/synth
CLUSTER_WORK := $(CLUSTER_BUILD)/orfs
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/ihp-sg13g2/pec_cluster/base
CLUSTER_REPORTS := $(CLUSTER_BUILD)/reports
CLUSTER_REPORTS_ORFS := $(CLUSTER_WORK)/reports/ihp-sg13g2/pec_cluster/base
CLUSTER_TILE_VIEWS ?= $(TILE_VIEWS)
CLUSTER_RTL = $(foreach file,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(CLUSTER_FILELIST)),\
	$(or $(wildcard $(file)),$(dir $(CLUSTER_FILELIST))$(file)))

# SRAM and tile views
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CLUSTER_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CLUSTER_MACRO_LIBS = $(foreach macro,$(CLUSTER_SRAMS),$(SRAM_VIEWS)/$(macro)_slow_1p08V_125C.lib) \
	$(CLUSTER_TILE_VIEWS)/pec_tile_slow.lib
CLUSTER_MACRO_LIBS_FAST = $(foreach macro,$(CLUSTER_SRAMS),$(SRAM_VIEWS)/$(macro)_fast_1p32V_m55C.lib) \
	$(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib

.PHONY: cluster-synth cluster-place cluster-cts cluster-route cluster-gds cluster-views cluster-signoff \
	cluster-antennas-strict cluster-check-floorplan

# Cluster synthesis
# The tile's RTL is read so that its ports are known, and its body is left out for the timing view.
cluster-synth: $(CLUSTER_SYNTH)/pec_cluster.v
	@cat $(CLUSTER_SYNTH)/counts.txt

$(eval $(call content_signature,$(CLUSTER_SYNTH)/inputs.md5,$(TILE_FILELIST) $(TILE_RTL) $(CLUSTER_FILELIST) \
	$(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_MACRO_LIBS) tools/synth.tcl,$(SYNTH_DONT_USE)))

$(CLUSTER_SYNTH)/pec_cluster.v: $(CLUSTER_SYNTH)/inputs.md5
	@mkdir -p $(CLUSTER_SYNTH)
	printf '%s\n' $(abspath $(TILE_RTL) $(CLUSTER_RTL)) | awk '!seen[$$0]++' > $(CLUSTER_SYNTH)/files.f
	$(call synthesize,pec_cluster,$(CLUSTER_SYNTH)/files.f,$(CLUSTER_SDC),$(CLUSTER_SYNTH),,pec_tile,\
		$(CLUSTER_MACRO_LIBS),rst_n cfg_rst_n)
	@grep -h "FLOW-040" $(CLUSTER_SYNTH)/synth.log

# Cluster layout through placement
CLUSTER_LAYOUT_VARS = CLUSTER_TILE_VIEWS=$(abspath $(CLUSTER_TILE_VIEWS))
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_SYNTH)/pec_cluster.v $(CLUSTER_CONFIG) $(CLUSTER_SDC) \
	constraints/pec_cluster/flow.sdc $(CLUSTER_TILE_VIEWS)/pec_tile.lef $(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib flow/common/scan_cells.tcl \
	$(addprefix flow/pec_cluster/,tracks.tcl fastroute.tcl floorplan.tcl pins.tcl macros.tcl rows.tcl pdn.tcl \
	grid_check.tcl scan_swap.tcl)
CLUSTER_PLACE_INPUTS = $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_CONFIG) flow/pec_cluster/place.tcl \
	flow/pec_cluster/scan_stitch.tcl flow/pec_cluster/repair.tcl flow/pec_cluster/spares.tcl flow/common/spares.tcl \
	$(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib $(WIRE_ESTIMATES)

$(eval $(call content_signature,$(CLUSTER_BUILD)/stamps/floorplan.md5,$(CLUSTER_FLOORPLAN_INPUTS),\
	$(TOOL_THREADS) $(CLUSTER_TILE_VIEWS)))
$(eval $(call content_signature,$(CLUSTER_BUILD)/stamps/place.md5,$(CLUSTER_PLACE_INPUTS),$(TOOL_THREADS)))

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_BUILD)/stamps/floorplan.md5
	$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_SYNTH)/pec_cluster.v) $(CLUSTER_LAYOUT_VARS) \
		do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(call write_defs,$(CLUSTER_RESULTS),2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan)

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_BUILD)/stamps/place.md5
	$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_SYNTH)/pec_cluster.v) $(CLUSTER_LAYOUT_VARS) do-place
	$(call write_defs,$(CLUSTER_RESULTS),3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place)

# Placed timing at the slow corner, macros by their Liberty
$(CLUSTER_REPORTS)/place_timing.rpt: $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_SDC) flow/pec_cluster/report_timing.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/pec_cluster/report_timing.tcl,$@.log,\
		DATABASE=$< SDC=$(abspath $(CLUSTER_SDC)) LIBERTY='$(SLOW_LIB) $(CLUSTER_MACRO_LIBS)' \
		RC=$(abspath $(WIRE_ESTIMATES)) PLATFORM_DIR=$(IHP_PLATFORM) REPORT=$@)
	@grep -E "^(wns|tns|worst)" $@

cluster-place: $(CLUSTER_REPORTS)/place_timing.rpt
	@awk '/^worst slack max/ { if ($$4 < -0.38) { print "placed setup slack below -0.38 ns"; exit 1 } }' $<

# Clock tree, with timing repair behind it at both corners
CLUSTER_CTS_INPUTS = $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_CONFIG) constraints/pec_cluster/flow.sdc \
	$(addprefix flow/pec_cluster/,cts.tcl clock_balance.tcl clock_report.tcl)

# The cluster's tree is built without looking at the data paths. Timed by them, the tree builder sized its
# middle levels up (57 buf_8 and 17 buf_16 against 19 and 8) once the tile's views changed, for 0.43 mW more.
CLUSTER_CTS_ARGS := -sink_clustering_size 8 -no_timing
$(eval $(call content_signature,$(CLUSTER_BUILD)/stamps/cts.md5,$(CLUSTER_CTS_INPUTS),$(TOOL_THREADS) $(CLUSTER_CTS_ARGS)))

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_BUILD)/stamps/cts.md5
	$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_SYNTH)/pec_cluster.v) $(CLUSTER_LAYOUT_VARS) \
		CTS_ARGS='$(CLUSTER_CTS_ARGS)' do-cts
	$(call write_defs,$(CLUSTER_RESULTS),4_cts)

cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb
	@cat $(CLUSTER_REPORTS_ORFS)/clock_tree.txt

# Global and detailed routing, with the tiles' antenna diodes and fill
CLUSTER_ROUTE_INPUTS = $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_CONFIG) $(addprefix flow/pec_cluster/,antennas.tcl route_entry.tcl route_exit.tcl)
$(eval $(call content_signature,$(CLUSTER_BUILD)/stamps/route.md5,$(CLUSTER_ROUTE_INPUTS),$(TOOL_THREADS)))

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_BUILD)/stamps/route.md5
	$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_SYNTH)/pec_cluster.v) $(CLUSTER_LAYOUT_VARS) do-route
	$(call write_defs,$(CLUSTER_RESULTS),5_1_grt 5_route)

cluster-route: $(CLUSTER_RESULTS)/5_route.odb

# Final database, netlist and DEF, and the GDS merged with the tile's and the SRAMs'
$(CLUSTER_RESULTS)/6_final.def: $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_TILE_VIEWS)/pec_tile.gds
	$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_SYNTH)/pec_cluster.v) $(CLUSTER_LAYOUT_VARS) do-finish
	$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_SYNTH)/pec_cluster.v) $(CLUSTER_LAYOUT_VARS) do-gds

$(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_RESULTS)/6_final.sdc \
		$(CLUSTER_RESULTS)/6_final.spef: $(CLUSTER_RESULTS)/6_final.def

cluster-gds: $(CLUSTER_RESULTS)/6_final.def

# Hand-off views: the abstract with the notch, Liberty and parasitics at the slow and fast corners, each
# corner in a session of its own, and the GDS, netlist and constraints beside them
CLUSTER_VIEWS := $(CLUSTER_BUILD)/views

$(CLUSTER_VIEWS)/views.sdc: $(CLUSTER_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# $(call cluster_view,RESULTS,VIEWS,CORNER) writes one corner's Liberty model and SPEF, and at slow the LEF
cluster_view = $(call layout_script,flow/pec_cluster/views.tcl,$(2)/views_$(3).log,\
	LIBERTY='$(if $(filter slow,$(3)),$(SLOW_LIB) $(CLUSTER_MACRO_LIBS),$(FAST_LIB) $(CLUSTER_MACRO_LIBS_FAST))' \
	DATABASE=$(1)/6_final.odb SDC=$(abspath $(CLUSTER_VIEWS)/views.sdc) RC=$(IHP_PLATFORM)/setRC.tcl \
	RCX=$(EXTRACTION_RULES) CAPACITANCE_SCALE=$(call capacitance_scale,$(3)) CORNER=$(3) \
	LIB_OUT=$(2)/pec_cluster_$(3).lib SPEF_OUT=$(2)/pec_cluster_$(3).spef \
	LEF_OUT=$(if $(filter slow,$(3)),$(2)/pec_cluster.lef) MODEL_SETTINGS=$(abspath $(MODEL_SETTINGS)))

$(CLUSTER_VIEWS)/pec_cluster_%.lib: $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_VIEWS)/views.sdc flow/pec_cluster/views.tcl \
		flow/common/parasitics.tcl $(MODEL_SETTINGS)
	$(call cluster_view,$(CLUSTER_RESULTS),$(CLUSTER_VIEWS),$*)

cluster-views: $(CLUSTER_VIEWS)/pec_cluster_slow.lib $(CLUSTER_VIEWS)/pec_cluster_fast.lib
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_VIEWS)/pec_cluster.gds
	cp $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_VIEWS)/pec_cluster.v
	cp $(CLUSTER_SDC) $(CLUSTER_VIEWS)/pec_cluster.sdc

# The floorplan on an outline 30 um smaller than the frozen one, where the macro script's column check must
# stop it (FLW-0912); the feeder channel, south channel, corridor and row checks stand behind it
CLUSTER_OUTLINE_FAULT = $(CHECK_BUILD)/faults/cluster_outline

.PHONY: cluster-outline-fault
cluster-outline-fault: $(CLUSTER_SYNTH)/pec_cluster.v $(CLUSTER_TILE_VIEWS)/pec_tile.lef
	@mkdir -p $(CLUSTER_OUTLINE_FAULT)
	@$(call expect_failure,cluster_outline,$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_OUTLINE_FAULT),$(CLUSTER_SYNTH)/pec_cluster.v) \
		$(CLUSTER_LAYOUT_VARS) DIE_AREA='0 0 1990 1990' CORE_AREA='4.8 3.78 1984.32 1984.5' \
		do-yosys-canonicalize do-yosys do-1_synth do-floorplan,FLW-0912)

# Sign-off of the routed cluster; the tile's own whole run must have passed drc and lvs on the same GDS
cluster-signoff: $(CLUSTER_RESULTS)/6_final.def
	signoff run signoff/pec_cluster.toml -j $(TOOL_THREADS)

# Antennas by a stricter copy of the kit's deck, which counts no diode that only a higher metal joins
# It shows the nets into and out of the tiles that the router's check can't see. A ratio up to 220 may stand.
CLUSTER_ANTENNA := $(CLUSTER_BUILD)/antenna
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(CLUSTER_ANTENNA)/strict.drc: $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@

$(CLUSTER_ANTENNA)/antenna.lyrdb: $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_ANTENNA)/strict.drc
	klayout -b -r $(CLUSTER_ANTENNA)/strict.drc -rd input=$(abspath $<) -rd topcell=pec_cluster \
		-rd report=$(abspath $@) > $(CLUSTER_ANTENNA)/antenna.log 2>&1 || { tail -20 $(CLUSTER_ANTENNA)/antenna.log; exit 1; }

cluster-antennas-strict: $(CLUSTER_ANTENNA)/antenna.lyrdb
	@python3 -c "import sys, xml.etree.ElementTree as tree; \
		items = tree.parse(sys.argv[1]).getroot().find('items'); \
		print(len(items) if items is not None else 0, 'antenna markers')" $<

# The same deck on the tile's GDS
TILE_ANTENNA := $(TILE_BUILD)/antenna

$(TILE_ANTENNA)/antenna.lyrdb: $(TILE_RESULTS)/6_final.gds $(CLUSTER_ANTENNA)/strict.drc
	@mkdir -p $(@D)
	klayout -b -r $(CLUSTER_ANTENNA)/strict.drc -rd input=$(abspath $<) -rd topcell=pec_tile \
		-rd report=$(abspath $@) > $(TILE_ANTENNA)/antenna.log 2>&1 || { tail -20 $(TILE_ANTENNA)/antenna.log; exit 1; }

.PHONY: tile-antennas-strict
tile-antennas-strict: $(TILE_ANTENNA)/antenna.lyrdb
	@python3 -c "import sys, xml.etree.ElementTree as tree; \
		items = tree.parse(sys.argv[1]).getroot().find('items'); \
		print(len(items) if items is not None else 0, 'antenna markers')" $<

# Cluster floorplan targets
cluster-check-floorplan: $(CLUSTER_RESULTS)/3_place.odb
	env DATABASE=$< CONFIG=$(CLUSTER_CONFIG) $(PNR) -no_init -exit checks/cluster_floorplan_check.tcl

# Clock gates against release 1.4.1's RTL at the top, the tile a black box (gating_equiv in tools/tools.mk)
gating-equiv-cluster: $(GATING_EQ)/base/rtl/files_tile.f $(CLUSTER_SYNTH)/pec_cluster.v
	@$(call gating_equiv,pec_cluster,rtl/files_tile.f rtl/files_top.f,--blackbox pec_tile,\
		$(SLOW_LIB) $(abspath $(CLUSTER_MACRO_LIBS)),$(abspath $(CLUSTER_SYNTH)/pec_cluster.v),clk cfg_clk,\
		"control_rule: off")

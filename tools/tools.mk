# Team tools and the tile's synthesis, layout and equivalence targets.
# The cluster adds its own targets in its own fragment, with the variables and macros defined here.

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
TOOL_THREADS ?= 4

# Kit
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
SC_LEF := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef

# Scan twins, latches and clock gates come from the RTL or the layout scripts, never from synthesis.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp

.PHONY: FORCE
FORCE:

# $(call content_signature,FILE,INPUTS,SETTINGS) writes FILE only when the content of INPUTS or the
# settings change, so that a stage behind it is redone on a real change and not on a new time stamp.
define content_signature
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; md5sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call synthesize,TOP,FILELIST,SDC,OUT,PARAMETERS,BLACKBOXES,MACRO_LIBS,RESETS)
synthesize = mkdir -p $(4) && \
	env SYNTH_TOP=$(1) SYNTH_FILELIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_PARAMETERS='$(5)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_MACRO_LIBS='$(7)' SYNTH_RESETS='$(8)' SYNTH_THREADS=$(TOOL_THREADS) \
	SLOW_LIB=$(SLOW_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# $(call layout,CONFIG,WORK,NETLIST) runs OpenROAD-flow-scripts with the router in OpenROAD's place
# Its wire estimates forecast extraction (tools/estimates.tcl). The stages named on one call run in turn,
# also under make -j, because each reads the database that the one before it wrote.
WIRE_ESTIMATES := tools/estimates.tcl
# Settings of the sessions that write the cluster's and the hand-off's timing models (tools/model_timing.tcl)
MODEL_SETTINGS := tools/model_timing.tcl
layout = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base OPENROAD_EXE=$(shell command -v $(PNR)) \
	LAYER_PARASITICS_FILE=$(abspath $(WIRE_ESTIMATES)) \
	NUM_CORES=$(TOOL_THREADS) SYNTH_NETLIST_FILES=$(abspath $(3))

# $(call layout_script,SCRIPT,LOG,SETTINGS)
layout_script = env $(3) $(PNR) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call write_defs,RESULTS,STAGES) keeps a DEF beside each stage's database
write_defs = $(foreach stage,$(2),$(call layout_script,flow/common/write_def.tcl,$(1)/$(stage).def.log,\
	DATABASE=$(1)/$(stage).odb DEF=$(1)/$(stage).def) &&) true

# Tile
NUM_REGS ?= 8
TILE_FILELIST ?= rtl/files_tile.f
TILE_BUILD := build/flow/pec_tile
TILE_CONFIG := flow/pec_tile/config.mk
TILE_SDC := constraints/pec_tile/func.sdc
TILE_FLOW_SDC := constraints/pec_tile/flow.sdc
TILE_SYNTH := $(TILE_BUILD)/synth/regs$(NUM_REGS)
TILE_WORK := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/pec_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_VIEWS := $(TILE_BUILD)/views
TILE_RTL = $(foreach file,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(TILE_FILELIST)),\
	$(or $(wildcard $(file)),$(dir $(TILE_FILELIST))$(file)))

.PHONY: tile-synth tile-place tile-cts tile-grt tile-route tile-gds tile-views tile-signoff tile-equiv tile-check-floorplan

# Tile synthesis
tile-synth: $(TILE_SYNTH)/pec_tile.v
	@cat $(TILE_SYNTH)/counts.txt

$(eval $(call content_signature,$(TILE_SYNTH)/inputs.md5,$(TILE_FILELIST) $(TILE_RTL) $(TILE_SDC) tools/synth.tcl,\
	NUM_REGS=$(NUM_REGS) $(SYNTH_DONT_USE)))

$(TILE_SYNTH)/pec_tile.v: $(TILE_SYNTH)/inputs.md5
	$(call synthesize,pec_tile,$(TILE_FILELIST),$(TILE_SDC),$(TILE_SYNTH),NUM_REGS=$(NUM_REGS),,,rst_n)
	@grep -h "FLOW-040" $(TILE_SYNTH)/synth.log

# Tile layout through placement
TILE_FLOORPLAN_INPUTS := $(TILE_SYNTH)/pec_tile.v $(TILE_CONFIG) $(TILE_SDC) $(TILE_FLOW_SDC) flow/pec_tile/floorplan.tcl \
	flow/pec_tile/tracks.tcl flow/pec_tile/pdn.tcl flow/common/check_grid.tcl flow/common/scan_cells.tcl \
	flow/common/scan_swap.tcl
TILE_PLACE_INPUTS := $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_CONFIG) flow/pec_tile/pins.tcl \
	flow/pec_tile/place.tcl flow/pec_tile/resize_entry.tcl flow/pec_tile/scan_enable.tcl \
	flow/pec_tile/reset_tree.tcl flow/pec_tile/spares.tcl flow/common/spares.tcl flow/common/tree.tcl flow/common/scan_stitch.tcl $(WIRE_ESTIMATES)

$(eval $(call content_signature,$(TILE_BUILD)/stamps/floorplan.md5,$(TILE_FLOORPLAN_INPUTS),$(TOOL_THREADS)))
$(eval $(call content_signature,$(TILE_BUILD)/stamps/place.md5,$(TILE_PLACE_INPUTS),$(TOOL_THREADS)))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan.md5
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) \
		do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	@$(call write_defs,$(TILE_RESULTS),2_1_floorplan 2_3_floorplan_tapcell 2_floorplan)

$(TILE_RESULTS)/2_floorplan.sdc: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/3_place.odb: $(TILE_BUILD)/stamps/place.md5
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) do-place
	@$(call write_defs,$(TILE_RESULTS),3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place)

$(TILE_REPORTS)/place_timing.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/common/report_timing.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/common/report_timing.tcl,$@.log,\
		DATABASE=$< SDC=$(abspath $(TILE_SDC)) LIBERTY=$(SLOW_LIB) RC=$(abspath $(WIRE_ESTIMATES)) \
		PLATFORM_DIR=$(IHP_PLATFORM) REPORT=$@)
	@grep -E "^(wns|tns|worst)" $@

tile-place: $(TILE_REPORTS)/place_timing.rpt

# Tile clock tree, with setup and hold repair against the built tree
TILE_CTS_INPUTS := $(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_SDC) $(TILE_FLOW_SDC) flow/pec_tile/cts.tcl \
	flow/pec_tile/clock_tree.tcl flow/common/tree.tcl
$(eval $(call content_signature,$(TILE_BUILD)/stamps/cts.md5,$(TILE_CTS_INPUTS),$(TOOL_THREADS)))

# The tile's tree is built by its own hook ahead of the tree builder, which is told to keep it.
$(TILE_RESULTS)/4_cts.odb: $(TILE_BUILD)/stamps/cts.md5
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) CTS_ARGS=-keep_tree do-cts
	@$(call write_defs,$(TILE_RESULTS),4_cts)
	@grep -A3 -E "^(Clock clk|worst slack)" $(TILE_WORK)/logs/ihp-sg13g2/pec_tile/base/4_1_cts.log

tile-cts: $(TILE_RESULTS)/4_cts.odb

# Tile global route, with repair on its wires and antenna repair
TILE_GRT_INPUTS := $(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG) flow/pec_tile/fastroute.tcl flow/pec_tile/antennas.tcl
$(eval $(call content_signature,$(TILE_BUILD)/stamps/grt.md5,$(TILE_GRT_INPUTS),$(TOOL_THREADS)))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_BUILD)/stamps/grt.md5
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) do-5_1_grt
	@$(call write_defs,$(TILE_RESULTS),5_1_grt)

tile-grt: $(TILE_RESULTS)/5_1_grt.odb

# Tile detailed route and fill cells
$(eval $(call content_signature,$(TILE_BUILD)/stamps/route.md5,$(TILE_RESULTS)/5_1_grt.odb $(TILE_CONFIG),$(TOOL_THREADS)))

$(TILE_RESULTS)/5_route.odb: $(TILE_BUILD)/stamps/route.md5
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(call write_defs,$(TILE_RESULTS),5_2_route 5_route)

tile-route: $(TILE_RESULTS)/5_route.odb

# Tile final database, DEF, netlist and GDS
$(eval $(call content_signature,$(TILE_BUILD)/stamps/final.md5,$(TILE_RESULTS)/5_route.odb $(TILE_CONFIG),$(TOOL_THREADS)))

$(TILE_RESULTS)/6_final.gds: $(TILE_BUILD)/stamps/final.md5
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) do-finish do-gds

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.sdc \
		$(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.gds

# Extraction at a corner: nominal rules, with the kit's spread of capacitance at slow and fast
EXTRACTION_RULES := $(IHP_PLATFORM)/IHP_rcx_patterns.rules
capacitance_scale = $(if $(filter slow,$(1)),1.12,$(if $(filter fast,$(1)),0.88,1))
corner_liberty = $(if $(filter slow,$(1)),$(SLOW_LIB),$(if $(filter fast,$(1)),$(FAST_LIB),$(TYP_LIB)))

# Routed timing from extracted wires, one mode and corner a session (final_timing_MODE_CORNER.rpt)
$(TILE_REPORTS)/final_timing_%.rpt: $(TILE_RESULTS)/6_final.odb constraints/pec_tile/func.sdc \
		constraints/pec_tile/shift.sdc flow/common/routed_timing.tcl flow/common/parasitics.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/common/routed_timing.tcl,$@.log,\
		DATABASE=$< SDC=$(abspath constraints/pec_tile/$(word 1,$(subst _, ,$*)).sdc) \
		LIBERTY=$(call corner_liberty,$(word 2,$(subst _, ,$*))) CORNER=$(word 2,$(subst _, ,$*)) \
		RC=$(IHP_PLATFORM)/setRC.tcl EXTRACTION_RULES=$(EXTRACTION_RULES) \
		CAPACITANCE_SCALE=$(call capacitance_scale,$(word 2,$(subst _, ,$*))) REPORT=$@)
	@grep -E "^(worst|tns|clock insertion)" $@

TILE_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(TILE_REPORTS)/final_timing_$(mode)_$(corner).rpt))

tile-gds: $(TILE_RESULTS)/6_final.gds $(TILE_FINAL_TIMING)

# Tile views for the cluster, from the routed database, one corner a session
$(TILE_VIEWS)/views.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(TILE_VIEWS)/pec_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/views.sdc flow/common/views.tcl \
		flow/common/parasitics.tcl
	$(call layout_script,flow/common/views.tcl,$(TILE_VIEWS)/views_$*.log,\
		DATABASE=$< SDC=$(abspath $(TILE_VIEWS)/views.sdc) LIBERTY=$(call corner_liberty,$*) \
		RC=$(IHP_PLATFORM)/setRC.tcl EXTRACTION_RULES=$(EXTRACTION_RULES) CAPACITANCE_SCALE=$(call capacitance_scale,$*) \
		CLOCK_TREE_BUILT=1 CORNER=$* SUPPLY_LAYER=Metal5 LIB_OUT=$@ LEF_OUT=$(if $(filter slow,$*),$(TILE_VIEWS)/pec_tile.lef))
	@grep -h "clock insertion" $(TILE_VIEWS)/views_$*.log

$(TILE_VIEWS)/pec_tile.lef: $(TILE_VIEWS)/pec_tile_slow.lib

$(TILE_VIEWS)/pec_tile.gds: $(TILE_RESULTS)/6_final.gds
	cp $< $@

$(TILE_VIEWS)/pec_tile.v: $(TILE_RESULTS)/6_final.v
	cp $< $@

tile-views: $(TILE_VIEWS)/pec_tile_slow.lib $(TILE_VIEWS)/pec_tile_typ.lib $(TILE_VIEWS)/pec_tile_fast.lib \
	$(TILE_VIEWS)/pec_tile.lef $(TILE_VIEWS)/pec_tile.gds $(TILE_VIEWS)/pec_tile.v

# Tile sign-off, every check in both modes at every corner
tile-signoff: $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.def
	signoff run signoff/pec_tile.toml

# Tile equivalence of the placed netlist with the RTL
# The scan outputs come off both sides and scan_en is held at 0, so the chains take no part.
TILE_EQ := $(TILE_BUILD)/eqcheck

$(TILE_EQ)/in/netlist.v: $(TILE_RESULTS)/3_place.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/common/write_netlist.tcl,$(TILE_EQ)/netlist.log,\
		DATABASE=$< NETLIST=$@ REMOVE_PORTS=scan_out)

$(TILE_EQ)/in/reference.v: $(TILE_RTL) $(TILE_FILELIST)
	@mkdir -p $(@D)
	$(SYNTH) ref --top pec_tile --lib $(SLOW_LIB) -G NUM_REGS=$(NUM_REGS) --remove-port scan_out \
		--findings $(TILE_EQ)/in/findings.txt -o $@ -f $(TILE_FILELIST) > $(TILE_EQ)/reference.log 2>&1 \
		|| { tail -20 $(TILE_EQ)/reference.log; exit 1; }

$(TILE_EQ)/job.yaml: $(TILE_EQ)/in/netlist.v $(TILE_EQ)/in/reference.v $(TILE_SYNTH)/pec_tile.v
	rm -rf $(TILE_EQ)/in/stages && cp -r $(TILE_SYNTH)/stages $(TILE_EQ)/in/stages
	printf '%s\n' \
		"input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: pec_tile" "verilog_design2_top: pec_tile" \
		"liberty_files: ['$(SLOW_LIB)']" "mode: replace" "golden_x: free" "coarse_cells: true" \
		"clock: ['clk']" "constants: {scan_en: 0}" "hints: ['in/stages']" \
		"report_json: 'report.json'" "log_file: 'eqcheck.log'" "threads: $(TOOL_THREADS)" "budget_wall_s: 1800" > $@

tile-equiv: $(TILE_EQ)/job.yaml
	cd $(realpath $(TILE_EQ)) && $(EQCHECK) --config job.yaml

# Tile floorplan and scan targets
tile-check-floorplan: $(TILE_RESULTS)/3_place.odb
	env DATABASE=$< CONFIG=$(TILE_CONFIG) $(PNR) -no_init -exit checks/floorplan_check.tcl

# Every team tool is installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(EQCHECK) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	  echo "found $$tool"; done

# Clock gates against release 1.4.1's RTL
# The reference is written from release 1.4.1's RTL and the candidate is this RTL's synthesis, each clock gate
# taken as its registers' load enable. Sign-off's equiv proves the synthesis equal to this RTL. The history
# must hold GATING_BASE. A register-by-register job stops at once, since each new gate is a register without
# a partner in the reference, so the proof is sequential, with registers free (run S10).
GATING_BASE ?= 528c883
GATING_EQ := build/gating_equiv

.PHONY: gating-equiv gating-equiv-tile gating-equiv-cluster
gating-equiv: gating-equiv-tile gating-equiv-cluster

$(GATING_EQ)/base/rtl/files_tile.f:
	rm -rf $(GATING_EQ)/base && mkdir -p $(GATING_EQ)/base
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_EQ)/base

# $(call gating_equiv,TOP,FILELISTS,OPTIONS,LIBERTY,NETLIST,CLOCKS,SETTINGS)
gating_equiv = rm -rf $(GATING_EQ)/$(1) && mkdir -p $(GATING_EQ)/$(1)/in && \
	( cd $(GATING_EQ)/base && $(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(3) \
	  -o ../$(1)/in/golden.v $(foreach list,$(2),-f $(list)) ) > $(GATING_EQ)/$(1)/reference.log 2>&1 \
	  || { tail -20 $(GATING_EQ)/$(1)/reference.log; exit 1; }; \
	cp $(5) $(GATING_EQ)/$(1)/in/candidate.v && \
	printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['in/candidate.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	  "registers: free" "mode: replace" "coarse_cells: true" "clock_gates: as_enables" \
	  "clock: [$(subst $(space),$(comma) ,$(6))]" \
	  "constants: {scan_en: 0}" $(7) "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
	  "threads: $(TOOL_THREADS)" "budget_wall_s: 1800" > $(GATING_EQ)/$(1)/job.yaml && \
	folder=$$(realpath $(GATING_EQ)/$(1)) && cd $$folder && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -e 'Verdict' -e 'diagnosis' $$folder/eqcheck.out; exit $$status

gating-equiv-tile: $(GATING_EQ)/base/rtl/files_tile.f $(TILE_SYNTH)/pec_tile.v
	@$(call gating_equiv,pec_tile,rtl/files_tile.f,-G NUM_REGS=$(NUM_REGS),$(SLOW_LIB),\
		$(abspath $(TILE_SYNTH)/pec_tile.v),clk,"reset: {rst_n: 0}" "reset_cycles: 4")

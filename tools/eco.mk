# Metal-only ECOs on the routed databases of both levels, and their trial patches
# Uses the variables and macros of tools/tools.mk, tools/cluster.mk and checks/checks.mk.
#
#   make eco-tile-trial          the tile's trial patch through the ECO stage, its views and its sign-off
#   make eco-cluster-trial       the cluster's trial patch through the ECO stage and its sign-off
#   make eco-tile-views-signoff  the cluster's base layout with the tile trial's views, judged at the cluster
#   make eco-trial               all three
#   make eco-fault               the tile stage with too short a reach, and the planning of a new register with
#                                too short a reach for a spare flip-flop, where each must refuse the change

ECO_BUILD := build/eco
ECO_SIGNOFF := build/signoff
ECO_PYTHON ?= python3
ECO_VARIANT := eco_trial
ECO_CHECKS := frozen,equiv,rtl,routing,antenna,drc,lvs,timing
ECO_VIEW_CHECKS := frozen,drc,lvs,timing

# Spare kinds, and synthesis restricted to them for mapping the cones
ECO_SPARE_KINDS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1
ECO_SPARE_FLOP := sg13g2_sdfrbpq_1
ECO_SYNTH_KEEP := $(ECO_SPARE_KINDS) sg13g2_buf_1 sg13g2_tielo sg13g2_tiehi sg13g2_dfrbpq_1 sg13g2_dfrbp_1 \
	sg13g2_slgcp_1 sg13g2_dllrq_1
ECO_LIB_CELLS := $(shell grep -E '^ *cell *.' $(SLOW_LIB) | grep -o 'sg13g2_[a-z0-9_]*' | sort -u)
ECO_SPARE_DONT_USE := $(SYNTH_DONT_USE) $(filter-out $(ECO_SYNTH_KEEP),$(ECO_LIB_CELLS))

# Each step's wall time goes to the level's times.txt.
# $(call eco_timed,TIMES,STEP,COMMAND)
eco_timed = start=$$(date +%s.%N); $(3); status=$$?; \
	echo "$(2) $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")" >> $(1); exit $$status

# $(call eco_patch,FOLDER,PATCH) copies rtl/ and tb/ into FOLDER and applies PATCH there
eco_patch = rm -rf $(1)/rtl $(1)/tb && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
	patch --no-backup-if-mismatch -s -p1 -d $(1) < $(2)

# $(call eco_dump,SOURCE,OUT,TOP,MACRO_LEFS), where SOURCE is DATABASE=X.odb or NETLIST=X.v
eco_dump = $(call layout_script,flow/eco/netlist_dump.tcl,$(strip $(2)).log,\
	$(1) OUT=$(strip $(2)) TOP=$(strip $(3)) LEFS='$(TECH_LEF) $(SC_LEF) $(4)')

# $(call eco_netlist,SOURCE,OUT,TOP,MACRO_LEFS) writes a netlist without the scan outputs
eco_netlist = $(call layout_script,flow/eco/write_netlist.tcl,$(strip $(2)).log,\
	$(1) OUT=$(strip $(2)) TOP=$(strip $(3)) LEFS='$(TECH_LEF) $(SC_LEF) $(4)' REMOVE_PORTS=scan_out)

# $(call eco_job,FOLDER,TOP,LIBERTY,CLOCKS,SETTINGS) writes eqcheck's job for in/golden.v against in/candidate.v
eco_job = printf '%s\n' "input_paths: ['in/golden.v', 'in/candidate.v']" \
	"verilog_design1_top: $(2)" "verilog_design2_top: $(2)" "liberty_files: [$(subst $(space),$(comma) ,$(abspath $(strip $(3))))]" \
	"clock: [$(subst $(space),$(comma) ,$(strip $(4)))]" "constants: {scan_en: 0}" $(5) \
	"report_json: 'report.json'" "log_file: 'eqcheck.log'" "threads: $(TOOL_THREADS)" "budget_wall_s: 1800" \
	> $(1)/job.yaml
comma := ,
empty :=
space := $(empty) $(empty)

# $(call eco_equiv,FOLDER) runs the job; exit 0 is equal, 1 unequal, anything else no answer
eco_equiv = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	cd $(CURDIR); tail -4 $(1)/eqcheck.out

# $(call eco_plan,FOLDER,FLOP_REACH)
eco_plan = $(ECO_PYTHON) flow/eco/cone_plan.py --base $(1)/base.txt --new $(1)/new.txt --liberty $(SLOW_LIB) \
	--net-slack $(1)/net_slack.txt --min-slack $(ECO_TAP_SLACK) \
	--spare-flop $(ECO_SPARE_FLOP) --flop-reach $(2) --scan-enable scan_en \
	--changes $(1)/changes.txt --spare-kinds '$(ECO_SPARE_KINDS)' --hold 'scan_en=0' --skip-outputs 'scan_out*' \
	--plan $(1)/plan.tcl --report $(1)/plan.txt > $(1)/plan.log 2>&1 || { cat $(1)/plan.log; exit 1; }

# The setup slack that a tapped net must keep after its tap's estimated delay (flow/eco/cone_plan.py). The
# estimate leaves out the wire's own resistance and the next gate's slower edge beyond a half, so the margin
# stays at what the tile of run S8 needed before there was one: a tap 160 um from an inv_1 cost 0.5 ns.
ECO_TAP_SLACK ?= 0.6

# $(call eco_net_slack,FOLDER,RESULTS,SDC,SLOW_LIBERTY) on the flow's own extraction of the base
eco_net_slack = $(call layout_script,flow/eco/net_slack.tcl,$(1)/net_slack.log,\
	LIBERTY='$(4)' DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef SDC=$(abspath $(3)) REPORT=$(1)/net_slack.txt)

# $(call eco_apply,DATABASE,FOLDER,RESULTS,SDC,REACH,LOG)
eco_apply = mkdir -p $(3) && $(call layout_script,flow/eco/eco.tcl,$(6),\
	DATABASE=$(strip $(1)) PLAN=$(strip $(2))/plan.tcl REACH=$(strip $(5)) RESULTS=$(strip $(3)) SDC=$(strip $(4)) \
	REPORT=$(strip $(2))/eco.txt)

# $(call eco_changes,FOLDER,SPARE_NETLIST,BASE_NETLIST,TOP,MACRO_LEFS,LIBERTY,CLOCKS,SETTINGS)
# The registers whose next state differs are found by proof, between the patched RTL mapped onto the spare kinds
# and the base's own synthesis, which its sign-off proved equal to its layout. Both come from synthesis, so
# registers pair by name. A new register gets a placeholder in the base's netlist (flow/eco/placeholders.py).
# The witnesses of each difference join the planner's random patterns.
eco_changes = rm -rf $(1)/changes && mkdir -p $(1)/changes/in && \
	$(call eco_netlist,NETLIST=$(strip $(2)),$(1)/changes/in/golden.v,$(4),$(5)) && \
	$(call eco_netlist,NETLIST=$(strip $(3)),$(1)/changes/base.v,$(4),$(5)) && \
	$(ECO_PYTHON) flow/eco/placeholders.py $(1)/changes/in/golden.v $(1)/changes/base.v $(1)/changes/in/candidate.v \
	  > $(1)/changes/placeholders.txt && \
	$(call eco_job,$(1)/changes,$(4),$(6),$(7),"registers: paired" $(8)) && \
	$(call eco_equiv,$(1)/changes); [ $$status -le 1 ] && \
	$(ECO_PYTHON) tools/eco_changes.py $(1)/changes/report.json $(1)/changes.txt

# $(call eco_proof,FOLDER,SYNTH_NETLIST,DATABASE,TOP,MACRO_LEFS,LIBERTY,CLOCKS,SETTINGS)
# The changed database against the patched RTL's own synthesis
eco_proof = rm -rf $(1)/proof && mkdir -p $(1)/proof/in && \
	$(call eco_netlist,NETLIST=$(strip $(2)),$(1)/proof/in/golden.v,$(4),$(5)) && \
	$(call eco_netlist,DATABASE=$(strip $(3)),$(1)/proof/in/candidate.v,$(4),$(5)) && \
	$(call eco_job,$(1)/proof,$(4),$(6),$(7),$(8)) && \
	$(call eco_equiv,$(1)/proof); [ $$status -eq 0 ] && touch $(1)/proof/passed

# $(call eco_slack,FOLDER,BASE_RESULTS,ECO_RESULTS,SDC,SLOW_LIBERTY,FAST_LIBERTY)
# Setup at the slow corner and hold at the fast one, at the rewired registers, before and after, on the flow's
# own extraction of each layout
eco_slack = $(foreach variant,base eco,$(foreach check,setup hold,\
	$(call layout_script,flow/eco/endpoint_slack.tcl,$(1)/slack_$(variant)_$(check).log,\
	  LIBERTY='$(if $(filter setup,$(check)),$(5),$(6))' \
	  DATABASE=$(if $(filter base,$(variant)),$(2),$(3))/6_final.odb \
	  SPEF=$(if $(filter base,$(variant)),$(2),$(3))/6_final.spef SDC=$(abspath $(4)) PLAN=$(1)/plan.tcl \
	  CHECK=$(check) REPORT=$(1)/slack_$(variant)_$(check).txt) &&)) \
	{ echo "check register before_ns after_ns"; \
	  paste -d ' ' $(1)/slack_base_setup.txt $(1)/slack_eco_setup.txt | awk '{ print $$1, $$3, $$2, $$5 }'; \
	  paste -d ' ' $(1)/slack_base_hold.txt $(1)/slack_eco_hold.txt | awk '{ print $$1, $$3, $$2, $$5 }'; } > $(1)/slack.txt

.PHONY: eco-trial eco-tile-trial eco-tile-layout eco-tile-views eco-tile-signoff eco-tile-views-signoff \
	eco-cluster-trial eco-cluster-layout eco-cluster-signoff eco-fault

eco-trial: eco-tile-trial eco-cluster-trial eco-tile-views-signoff

# Tile
ECO_TILE := $(ECO_BUILD)/pec_tile_trial
ECO_TILE_PATCH := eco/pec_tile_trial.patch
ECO_TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/pec_tile/$(ECO_VARIANT)
# The tile's groups stand about 160 um apart on their grid, so every register has several within 200 um.
ECO_TILE_REACH ?= 200
ECO_TILE_TIMES := $(ECO_TILE)/times.txt

$(eval $(call content_signature,$(ECO_TILE)/rtl.md5,$(TILE_FILELIST) $(TILE_RTL) $(ECO_TILE_PATCH),))

$(ECO_TILE)/files.f: $(ECO_TILE)/rtl.md5
	@rm -f $(ECO_TILE_TIMES)
	$(call eco_patch,$(ECO_TILE),$(ECO_TILE_PATCH))
	sed -e 's,//.*,,' -e 's,#.*,,' -e '/^ *$$/d' -e 's,^rtl/,$(abspath $(ECO_TILE))/rtl/,' $(TILE_FILELIST) > $@

# The project's synthesis, which sign-off's equiv compares the changed layout with
$(ECO_TILE)/synth/pec_tile.v: $(ECO_TILE)/files.f $(TILE_SDC) tools/synth.tcl
	@$(call eco_timed,$(ECO_TILE_TIMES),synthesis,\
	  $(call synthesize,pec_tile,$(ECO_TILE)/files.f,$(TILE_SDC),$(ECO_TILE)/synth,NUM_REGS=$(NUM_REGS),,,rst_n))

$(ECO_TILE)/spare_synth/pec_tile.v: SYNTH_DONT_USE := $(ECO_SPARE_DONT_USE)
$(ECO_TILE)/spare_synth/pec_tile.v: $(ECO_TILE)/files.f $(TILE_SDC) tools/synth.tcl
	@$(call eco_timed,$(ECO_TILE_TIMES),spare_synthesis,\
	  $(call synthesize,pec_tile,$(ECO_TILE)/files.f,$(TILE_SDC),$(ECO_TILE)/spare_synth,NUM_REGS=$(NUM_REGS),,,rst_n))

# Changed registers, their cones and the spares for them
$(ECO_TILE)/changes.txt: $(ECO_TILE)/spare_synth/pec_tile.v $(TILE_SYNTH)/pec_tile.v flow/eco/write_netlist.tcl \
		flow/eco/placeholders.py tools/eco_changes.py
	@$(call eco_timed,$(ECO_TILE_TIMES),changed_registers,$(call eco_changes,$(ECO_TILE),\
	  $(ECO_TILE)/spare_synth/pec_tile.v,$(TILE_SYNTH)/pec_tile.v,pec_tile,,$(SLOW_LIB),clk,))
	@grep -c "^register" $@

$(ECO_TILE)/plan.tcl: $(ECO_TILE)/changes.txt $(TILE_RESULTS)/6_final.odb flow/eco/netlist_dump.tcl flow/eco/cone_plan.py \
		flow/eco/net_slack.tcl
	@$(call eco_timed,$(ECO_TILE_TIMES),plan,\
	  $(call eco_net_slack,$(ECO_TILE),$(TILE_RESULTS),$(TILE_SDC),$(SLOW_LIB)) && \
	  $(call eco_dump,DATABASE=$(TILE_RESULTS)/6_final.odb,$(ECO_TILE)/base.txt,pec_tile) && \
	  $(call eco_dump,NETLIST=$(ECO_TILE)/spare_synth/pec_tile.v,$(ECO_TILE)/new.txt,pec_tile) && \
	  $(call eco_plan,$(ECO_TILE),$(ECO_TILE_REACH)))
	@grep -E "^(registers|gates|kind)" $(ECO_TILE)/plan.txt

$(eval $(call content_signature,$(ECO_TILE)/layout.md5,$(ECO_TILE)/plan.tcl $(TILE_RESULTS)/6_final.odb \
	$(TILE_RESULTS)/6_final.sdc flow/eco/eco.tcl,$(ECO_TILE_REACH) $(TOOL_THREADS)))

$(ECO_TILE_RESULTS)/6_1_fill.odb: $(ECO_TILE)/layout.md5
	@$(call eco_timed,$(ECO_TILE_TIMES),spares_and_route,\
	  $(call eco_apply,$(TILE_RESULTS)/6_final.odb,$(ECO_TILE),$(ECO_TILE_RESULTS),$(TILE_RESULTS)/6_final.sdc,\
	    $(ECO_TILE_REACH),$(ECO_TILE)/eco.log))
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_final.sdc
	@grep -E "^(spares|cells|nets_rerouted)" $(ECO_TILE)/eco.txt

# The flow's own final report and GDS, in the trial's variant, and the proof against the patched RTL
$(ECO_TILE_RESULTS)/6_final.gds: $(ECO_TILE_RESULTS)/6_1_fill.odb
	@$(call eco_timed,$(ECO_TILE_TIMES),final_report_and_gds,\
	  $(call layout,$(TILE_CONFIG),$(TILE_WORK),$(TILE_SYNTH)/pec_tile.v) FLOW_VARIANT=$(ECO_VARIANT) \
	    do-6_report do-gds > $(ECO_TILE)/finish.log 2>&1 || { tail -20 $(ECO_TILE)/finish.log; exit 1; })

# The final report writes these before the GDS; touched after it, so that a rerun retimes and proves the new ones
$(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/6_final.odb: $(ECO_TILE_RESULTS)/6_final.gds
	@touch $@

$(ECO_TILE)/proof/passed: $(ECO_TILE_RESULTS)/6_final.odb $(ECO_TILE)/synth/pec_tile.v
	@$(call eco_timed,$(ECO_TILE_TIMES),proof,\
	  $(call eco_proof,$(ECO_TILE),$(ECO_TILE)/synth/pec_tile.v,$(ECO_TILE_RESULTS)/6_final.odb,pec_tile,,$(SLOW_LIB),clk,\
	    "registers: paired"))

eco-tile-layout: $(ECO_TILE_RESULTS)/6_final.gds $(ECO_TILE)/proof/passed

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

# $(call eco_signoff,CONFIG,NAME,TIMES,CHECKS)
eco_signoff = $(call eco_timed,$(3),signoff,\
	signoff run $(1) --only $(4) --out $(ECO_SIGNOFF)/$(2) -j $(TOOL_THREADS) > $(ECO_BUILD)/$(2)_signoff.log 2>&1; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(ECO_BUILD)/$(2)_signoff.log; grep -q "^SIGNOFF PARTIAL" $(ECO_BUILD)/$(2)_signoff.log)

eco-tile-signoff: eco-tile-layout
	@$(call eco_signoff,signoff/pec_tile_trial.toml,pec_tile_trial,$(ECO_TILE_TIMES),$(ECO_CHECKS))

$(ECO_TILE)/slack.txt: $(ECO_TILE_RESULTS)/6_final.odb flow/eco/endpoint_slack.tcl
	@$(call eco_slack,$(ECO_TILE),$(TILE_RESULTS),$(ECO_TILE_RESULTS),$(TILE_SDC),$(SLOW_LIB),$(FAST_LIB))

eco-tile-trial: eco-tile-layout eco-tile-views eco-tile-signoff $(ECO_TILE)/slack.txt
	@cat $(ECO_TILE_TIMES) $(ECO_TILE)/slack.txt

# The stage with a reach shorter than the distance from any register to its nearest group
ECO_FAULT := $(ECO_BUILD)/fault

eco-fault: $(ECO_TILE)/plan.tcl eco-flop-fault
	@mkdir -p $(CHECK_BUILD)/faults $(ECO_FAULT)
	@cp $(ECO_TILE)/plan.tcl $(ECO_FAULT)/plan.tcl
	@$(call expect_failure,eco_reach,$(call eco_apply,$(TILE_RESULTS)/6_final.odb,$(ECO_FAULT),\
		$(ECO_FAULT)/results,$(TILE_RESULTS)/6_final.sdc,20,$(ECO_FAULT)/eco.log),no free spare)

# Cluster
# The tiles and SRAMs stay black boxes, and the tile's base views stand in the layout.
# The cluster's groups along the south channel stand 300 to 500 um apart, so a gate shared by registers
# between two of them needs 450 um.
ECO_CLUSTER_REACH ?= 450
ECO_CLUSTER_LEFS = $(foreach macro,$(CLUSTER_SRAMS),$(SRAM_KIT)/lef/$(macro).lef) $(CLUSTER_TILE_VIEWS)/pec_tile.lef
ECO_CLUSTER_LIBS = $(SLOW_LIB) $(CLUSTER_MACRO_LIBS)
ECO_CLUSTER_CLOCKS := clk cfg_clk
# The cluster's lockup latches and spare flip-flops have no partner, so its proof lets registers pair by
# behaviour.
ECO_CLUSTER_JOB := "control_rule: off"
ECO_CLUSTER_PROOF := "registers: free" "mode: replace" "control_rule: off"

# Like the cluster's own sign-off, a cluster ECO reads the tile's views at every corner and the tile's whole
# sign-off report, so an empty build folder runs that first.
TILE_SIGNOFF_REPORT := $(ECO_SIGNOFF)/pec_tile/report.json

$(TILE_SIGNOFF_REPORT): $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.def
	$(MAKE) tile-signoff

# $(call cluster_eco,FOLDER,PATCH,VARIANT,FLOP_REACH) gives the rules of one patch on the cluster's routed
# database, from the patched copy of rtl/ and tb/ in FOLDER to the variant's final layout, its proof against
# the patched RTL's synthesis and the slack at its registers. A new register goes on the free spare
# flip-flop nearest its cone within FLOP_REACH um.
define cluster_eco
$(1)_RESULTS := $$(CLUSTER_WORK)/results/ihp-sg13g2/pec_cluster/$(3)
$(1)_TIMES := $(1)/times.txt

$$(eval $$(call content_signature,$(1)/rtl.md5,$$(TILE_FILELIST) $$(TILE_RTL) $$(CLUSTER_FILELIST) $$(CLUSTER_RTL) \
	$$(BENCH_FILES) $(2),))

$(1)/files.f: $(1)/rtl.md5
	@rm -f $$($(1)_TIMES)
	$$(call eco_patch,$(1),$(2))
	printf '%s\n' $$(abspath $$(TILE_RTL) $$(CLUSTER_RTL)) | awk '!seen[$$$$0]++' \
		| sed 's,^$$(abspath rtl)/,$$(abspath $(1))/rtl/,' > $$@

$(1)/synth/pec_cluster.v: $(1)/files.f $$(CLUSTER_SDC) $$(CLUSTER_MACRO_LIBS) tools/synth.tcl
	@$$(call eco_timed,$$($(1)_TIMES),synthesis,\
	  $$(call synthesize,pec_cluster,$(1)/files.f,$$(CLUSTER_SDC),$(1)/synth,,pec_tile,\
	    $$(CLUSTER_MACRO_LIBS),rst_n cfg_rst_n))

$(1)/spare_synth/pec_cluster.v: SYNTH_DONT_USE := $$(ECO_SPARE_DONT_USE)
$(1)/spare_synth/pec_cluster.v: $(1)/files.f $$(CLUSTER_SDC) $$(CLUSTER_MACRO_LIBS) tools/synth.tcl
	@$$(call eco_timed,$$($(1)_TIMES),spare_synthesis,\
	  $$(call synthesize,pec_cluster,$(1)/files.f,$$(CLUSTER_SDC),$(1)/spare_synth,,pec_tile,\
	    $$(CLUSTER_MACRO_LIBS),rst_n cfg_rst_n))

$(1)/changes.txt: $(1)/spare_synth/pec_cluster.v $$(CLUSTER_SYNTH)/pec_cluster.v \
		flow/eco/write_netlist.tcl flow/eco/placeholders.py tools/eco_changes.py
	@$$(call eco_timed,$$($(1)_TIMES),changed_registers,$$(call eco_changes,$(1),\
	  $(1)/spare_synth/pec_cluster.v,$$(CLUSTER_SYNTH)/pec_cluster.v,pec_cluster,$$(ECO_CLUSTER_LEFS),\
	  $$(ECO_CLUSTER_LIBS),$$(ECO_CLUSTER_CLOCKS),$$(ECO_CLUSTER_JOB)))
	@grep -c "^register" $$@

$(1)/plan.tcl: $(1)/changes.txt $$(CLUSTER_RESULTS)/6_final.def flow/eco/netlist_dump.tcl \
		flow/eco/cone_plan.py flow/eco/net_slack.tcl
	@$$(call eco_timed,$$($(1)_TIMES),plan,\
	  $$(call eco_net_slack,$(1),$$(CLUSTER_RESULTS),$$(CLUSTER_SDC),$$(SLOW_LIB) $$(CLUSTER_MACRO_LIBS)) && \
	  $$(call eco_dump,DATABASE=$$(CLUSTER_RESULTS)/6_final.odb,$(1)/base.txt,pec_cluster,$$(ECO_CLUSTER_LEFS)) && \
	  $$(call eco_dump,NETLIST=$(1)/spare_synth/pec_cluster.v,$(1)/new.txt,pec_cluster,$$(ECO_CLUSTER_LEFS)) && \
	  $$(call eco_plan,$(1),$(4)))
	@grep -E "^(registers|gates|kind|flop)" $(1)/plan.txt

$$(eval $$(call content_signature,$(1)/layout.md5,$(1)/plan.tcl $$(CLUSTER_RESULTS)/6_final.odb \
	$$(CLUSTER_RESULTS)/6_final.sdc flow/eco/eco.tcl,$$(ECO_CLUSTER_REACH) $$(TOOL_THREADS)))

$$($(1)_RESULTS)/6_1_fill.odb: $(1)/layout.md5
	@$$(call eco_timed,$$($(1)_TIMES),spares_and_route,\
	  $$(call eco_apply,$$(CLUSTER_RESULTS)/6_final.odb,$(1),$$($(1)_RESULTS),$$(CLUSTER_RESULTS)/6_final.sdc,\
	    $$(ECO_CLUSTER_REACH),$(1)/eco.log))
	cp $$(CLUSTER_RESULTS)/6_final.sdc $$($(1)_RESULTS)/6_final.sdc
	@grep -E "^(spares|cells|nets_rerouted|largest)" $(1)/eco.txt

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_1_fill.odb
	@$$(call eco_timed,$$($(1)_TIMES),final_report_and_gds,\
	  $$(call layout,$$(CLUSTER_CONFIG),$$(CLUSTER_WORK),$$(CLUSTER_SYNTH)/pec_cluster.v) $$(CLUSTER_LAYOUT_VARS) \
	    FLOW_VARIANT=$(3) do-6_report do-gds > $(1)/finish.log 2>&1 \
	    || { tail -20 $(1)/finish.log; exit 1; })

# The final report writes these before the GDS; touched after it, so that a rerun retimes and proves the new ones
$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_final.gds
	@touch $$@

$(1)/proof/passed: $$($(1)_RESULTS)/6_final.odb $(1)/synth/pec_cluster.v
	@$$(call eco_timed,$$($(1)_TIMES),proof,\
	  $$(call eco_proof,$(1),$(1)/synth/pec_cluster.v,$$($(1)_RESULTS)/6_final.odb,pec_cluster,\
	    $$(ECO_CLUSTER_LEFS),$$(ECO_CLUSTER_LIBS),$$(ECO_CLUSTER_CLOCKS),$$(ECO_CLUSTER_PROOF)))

$(1)/slack.txt: $$($(1)_RESULTS)/6_final.odb flow/eco/endpoint_slack.tcl
	@$$(call eco_slack,$(1),$$(CLUSTER_RESULTS),$$($(1)_RESULTS),$$(CLUSTER_SDC),\
	  $$(SLOW_LIB) $$(CLUSTER_MACRO_LIBS),$$(FAST_LIB) $$(CLUSTER_MACRO_LIBS_FAST))
endef

# Trial: a TCTL write with operation 3 raises no ctl_valid
ECO_CLUSTER := $(ECO_BUILD)/pec_cluster_trial
ECO_CLUSTER_PATCH := eco/pec_cluster_trial.patch
$(eval $(call cluster_eco,$(ECO_CLUSTER),$(ECO_CLUSTER_PATCH),$(ECO_VARIANT),$(ECO_CLUSTER_REACH)))
ECO_CLUSTER_RESULTS := $($(ECO_CLUSTER)_RESULTS)
ECO_CLUSTER_TIMES := $($(ECO_CLUSTER)_TIMES)

eco-cluster-layout: $(ECO_CLUSTER_RESULTS)/6_final.gds $(ECO_CLUSTER)/proof/passed

eco-cluster-signoff: eco-cluster-layout tile-views $(TILE_SIGNOFF_REPORT)
	@$(call eco_signoff,signoff/pec_cluster_trial.toml,pec_cluster_trial,$(ECO_CLUSTER_TIMES),$(ECO_CHECKS))

eco-cluster-trial: eco-cluster-layout eco-cluster-signoff $(ECO_CLUSTER)/slack.txt
	@cat $(ECO_CLUSTER_TIMES) $(ECO_CLUSTER)/slack.txt

# A change that adds a register: its planning with a reach for the new register shorter than the distance to
# any spare flip-flop, which must fail. Its patch is a test input, never a release.
ECO_NEW_REGISTER := $(ECO_BUILD)/pec_cluster_new_register
$(eval $(call cluster_eco,$(ECO_NEW_REGISTER),tests/cases/faults/eco_new_register.patch,eco_new_register,\
	$(ECO_CLUSTER_REACH)))

.PHONY: eco-flop-fault
eco-flop-fault: $(ECO_NEW_REGISTER)/plan.tcl
	@mkdir -p $(CHECK_BUILD)/faults $(ECO_FAULT)/flop
	@cp $(addprefix $(ECO_NEW_REGISTER)/,changes.txt base.txt new.txt net_slack.txt) $(ECO_FAULT)/flop
	@$(call expect_failure,eco_flop_reach,$(call eco_plan,$(ECO_FAULT)/flop,20),no free spare flip-flop)

# The cluster's base layout with the tile trial's views, in a variant of its own: the DEF read with the
# trial's abstract and written again, and the GDS merged with the trial's
ECO_TILE_AT_CLUSTER := $(CLUSTER_WORK)/results/ihp-sg13g2/pec_cluster/tile_$(ECO_VARIANT)

$(ECO_TILE_AT_CLUSTER)/6_final.gds: $(CLUSTER_RESULTS)/6_final.def $(ECO_TILE_VIEWS) flow/eco/rewrite_def.tcl
	mkdir -p $(@D) $(CLUSTER_WORK)/logs/ihp-sg13g2/pec_cluster/tile_$(ECO_VARIANT)
	$(call layout_script,flow/eco/rewrite_def.tcl,$(@D)/6_final.def.log,\
		LEFS='$(TECH_LEF) $(SC_LEF) $(foreach macro,$(CLUSTER_SRAMS),$(SRAM_KIT)/lef/$(macro).lef) \
		$(ECO_TILE_RESULTS)/pec_tile.lef' DEF=$(CLUSTER_RESULTS)/6_final.def OUT=$(@D)/6_final.def)
	cp $(addprefix $(CLUSTER_RESULTS)/6_final.,sdc v) $(@D)
	$(call layout,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_SYNTH)/pec_cluster.v) \
		CLUSTER_TILE_VIEWS=$(abspath $(ECO_TILE_RESULTS)) FLOW_VARIANT=tile_$(ECO_VARIANT) do-gds \
		> $(ECO_TILE)/cluster_gds.log 2>&1 || { tail -20 $(ECO_TILE)/cluster_gds.log; exit 1; }

# The tile trial's own run must have passed drc and lvs on the same GDS, so it goes first.
eco-tile-views-signoff: $(ECO_TILE_AT_CLUSTER)/6_final.gds eco-tile-trial
	@$(call eco_signoff,signoff/pec_cluster_tile_trial.toml,pec_cluster_tile_trial,$(ECO_TILE_TIMES),$(ECO_VIEW_CHECKS))

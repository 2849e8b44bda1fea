# Formal proofs of the mutants that no legal input sequence can kill, and of the loop counters' clock-gate
# enable (formal/README.rst).
# Each mutant is written from its RTL file by formal/mutate.py into build/formal/NAME.
#
#   make formal          every proof, each under build/formal/NAME/TASK
#   make formal-fault    the same proofs with one rule dropped, where they must fail

FORMAL_BUILD := build/formal
FORMAL_MUTATE := formal/mutate.py

# $(call formal_run,NAME,TASK,EXPECTED) runs one task of formal/pec_NAME.sby and passes only
# when SBY ends with EXPECTED; an undecided proof (UNKNOWN) or an error fails either way
define formal_run
	@mkdir -p $(FORMAL_BUILD)/$(1); start=$$(date +%s.%N); \
	sby -f -d $(FORMAL_BUILD)/$(1)/$(2) formal/pec_$(1).sby $(2) > $(FORMAL_BUILD)/$(1)/$(2).log 2>&1; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(FORMAL_BUILD)/$(1)/$(2).log | tail -n 1); \
	if [ "$$result" = "$(3)" ]; then echo "$(1) $(2): $$result, as it must be, $$seconds s"; \
	else echo "$(1) $(2): $${result:-no result}, expected $(3), $$seconds s (see $(FORMAL_BUILD)/$(1)/$(2).log)"; \
	  grep -e 'summary:' -e 'ERROR' $(FORMAL_BUILD)/$(1)/$(2).log | tail -n 5; exit 1; fi
endef

# mutants
$(FORMAL_BUILD)/comm_v_capture/pec_comm_mutant.sv: rtl/pec_comm.sv $(FORMAL_MUTATE)
	python3 $(FORMAL_MUTATE) comm_v_capture $@

$(FORMAL_BUILD)/comm_r_capture/pec_comm_mutant.sv: rtl/pec_comm.sv $(FORMAL_MUTATE)
	python3 $(FORMAL_MUTATE) comm_r_capture $@

$(FORMAL_BUILD)/reset_sync_peer/pec_reset_sync_mutant.sv: rtl/pec_reset_sync.sv $(FORMAL_MUTATE)
	python3 $(FORMAL_MUTATE) reset_sync_peer $@

$(FORMAL_BUILD)/router_lane_fill/pec_router_mutant.sv: rtl/pec_router.sv $(FORMAL_MUTATE)
	python3 $(FORMAL_MUTATE) router_lane_fill $@

$(FORMAL_BUILD)/router_lane_fill/pec_router_fault.sv: rtl/pec_router.sv $(FORMAL_MUTATE)
	python3 $(FORMAL_MUTATE) router_lane_fill_fault $@

FORMAL_MUTANTS := $(FORMAL_BUILD)/comm_v_capture/pec_comm_mutant.sv $(FORMAL_BUILD)/comm_r_capture/pec_comm_mutant.sv \
	$(FORMAL_BUILD)/reset_sync_peer/pec_reset_sync_mutant.sv \
	$(FORMAL_BUILD)/router_lane_fill/pec_router_mutant.sv $(FORMAL_BUILD)/router_lane_fill/pec_router_fault.sv

.PHONY: formal formal-fault

formal: $(FORMAL_MUTANTS)
	$(call formal_run,fetch_predecode,proof,PASS)
	$(call formal_run,comm_v_capture,proof,PASS)
	$(call formal_run,comm_r_capture,proof,PASS)
	$(call formal_run,reset_sync_peer,lemma,PASS)
	$(call formal_run,reset_sync_peer,proof,PASS)
	$(call formal_run,router_lane_fill,proof,PASS)

formal-fault: $(FORMAL_MUTANTS)
	$(call formal_run,fetch_predecode,fault,FAIL)
	$(call formal_run,comm_v_capture,fault,FAIL)
	$(call formal_run,comm_r_capture,fault,FAIL)
	$(call formal_run,reset_sync_peer,fault,FAIL)
	$(call formal_run,router_lane_fill,fault,FAIL)

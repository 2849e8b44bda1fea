# Murphi models of the communication registers (make model, make model-faults)

MODEL_SRC := model
MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_THREADS := 4
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_RUNS := \
  messages_neighbor \
  messages_router1 \
  messages_router2 \
  pipeline_2threads \
  pipeline_3threads

MODEL_FAULTS := \
  messages_no_send_lookahead \
  messages_no_recv_lookahead \
  messages_wake_on_change \
  pipeline_no_send_lookahead \
  pipeline_no_recv_lookahead \
  pipeline_wake_on_change

# constant changed in each variant
$(MODEL_BUILD)/messages_neighbor.m: MODEL_SET := STAGES: 0
$(MODEL_BUILD)/messages_router1.m: MODEL_SET := STAGES: 1
$(MODEL_BUILD)/messages_router2.m: MODEL_SET := STAGES: 2
$(MODEL_BUILD)/pipeline_2threads.m: MODEL_SET := THREADS: 2
$(MODEL_BUILD)/pipeline_3threads.m: MODEL_SET := THREADS: 3
$(MODEL_BUILD)/%_no_send_lookahead.m: MODEL_SET := LOOKAHEAD_SEND: false
$(MODEL_BUILD)/%_no_recv_lookahead.m: MODEL_SET := LOOKAHEAD_RECV: false
$(MODEL_BUILD)/%_wake_on_change.m: MODEL_SET := LEVEL_READY: false

# One thread keeps the counterexample the same from run to run.
$(MODEL_FAULTS:%=$(MODEL_BUILD)/%.verifier): MODEL_THREADS := 1

MODEL_ALL := $(MODEL_RUNS) $(MODEL_FAULTS)

.PHONY: model model-faults
.NOTPARALLEL: model model-faults
.SECONDARY: $(MODEL_ALL:%=$(MODEL_BUILD)/%.m) $(MODEL_ALL:%=$(MODEL_BUILD)/%.verifier)

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@for run in $(MODEL_RUNS); do printf '%-28s %s\n' $$run "$$(cat $(MODEL_BUILD)/$$run.pass)"; done

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fault)
	@for run in $(MODEL_FAULTS); do printf '%-28s %s\n' $$run "$$(cat $(MODEL_BUILD)/$$run.fault)"; done

$(MODEL_BUILD)/messages_%.m: $(MODEL_SRC)/comm_messages.m
	@mkdir -p $(@D)
	sed 's/^  $(firstword $(subst :, ,$(MODEL_SET))): .*;/  $(MODEL_SET);/' $< > $@
	grep -qx '  $(MODEL_SET);' $@

$(MODEL_BUILD)/pipeline_%.m: $(MODEL_SRC)/comm_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  $(firstword $(subst :, ,$(MODEL_SET))): .*;/  $(MODEL_SET);/' $< > $@
	grep -qx '  $(MODEL_SET);' $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# The verifier exits 1 on an error, an uncovered cover or a deadlock.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 -e 'error trace for' -e 'not hit' $(MODEL_BUILD)/$*.log >&2; \
	  echo "$*: failed, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi
	@grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log > $@

# A fault variant passes only with a counterexample.
$(MODEL_BUILD)/%.fault: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	if ! grep -q 'error trace for the error' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: no counterexample, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi
	@grep -A 2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//' > $@

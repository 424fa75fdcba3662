# ============================================================================
# model.mk : protocol model checks of the queue with Rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

PIPELINE_MODEL := $(MODEL_DIR)/wpq_search_pipeline.m
PROTOCOL_MODEL := $(MODEL_DIR)/wpq_retry_protocol.m

# replaces the value of one constant of a model
model_set = -e 's/^\(  $(1) *: *\)[^;]*;/\1$(2);/'

# ----------------------------------------------------------------------------
# Runs that must pass
# ----------------------------------------------------------------------------

MODEL_PASS := search_pipeline retry_one_line retry_one_line_no_reset \
              retry_two_lines retry_two_lines_no_reset

search_pipeline_SOURCE          := $(PIPELINE_MODEL)
search_pipeline_SET             :=
retry_one_line_SOURCE           := $(PROTOCOL_MODEL)
retry_one_line_SET              :=
retry_one_line_no_reset_SOURCE  := $(PROTOCOL_MODEL)
retry_one_line_no_reset_SET     := $(call model_set,RESETS,0)
retry_two_lines_SOURCE          := $(PROTOCOL_MODEL)
retry_two_lines_SET             := $(call model_set,LINES,2)
retry_two_lines_no_reset_SOURCE := $(PROTOCOL_MODEL)
retry_two_lines_no_reset_SET    := $(call model_set,LINES,2) $(call model_set,RESETS,0)

# ----------------------------------------------------------------------------
# Runs with one plan rule removed, each of which must fail
# ----------------------------------------------------------------------------

MODEL_FAIL := no_bypass_override no_rekey_in_flight no_pipeline_spare_wait \
              no_pipeline_free_after_e4 no_freed_slot_kept short_release_delay \
              no_reserve_skip \
              no_read_before_write no_remap_entry_kept no_spare_wait \
              no_free_after_e4 no_reset_drain no_spare_reload

no_bypass_override_SOURCE        := $(PIPELINE_MODEL)
no_bypass_override_SET           := $(call model_set,BYPASS_OVERRIDE,false)
no_rekey_in_flight_SOURCE        := $(PIPELINE_MODEL)
no_rekey_in_flight_SET           := $(call model_set,REKEY_IN_FLIGHT,false)
no_pipeline_spare_wait_SOURCE    := $(PIPELINE_MODEL)
no_pipeline_spare_wait_SET       := $(call model_set,WAIT_LIVE_SPARE,false)
no_pipeline_free_after_e4_SOURCE := $(PIPELINE_MODEL)
no_pipeline_free_after_e4_SET    := $(call model_set,FREE_AFTER_E4,false)
no_freed_slot_kept_SOURCE        := $(PIPELINE_MODEL)
no_freed_slot_kept_SET           := $(call model_set,KEEP_FREED_SLOT,false)
short_release_delay_SOURCE       := $(PIPELINE_MODEL)
short_release_delay_SET          := $(call model_set,RELEASE_DELAY,1)
no_reserve_skip_SOURCE           := $(PIPELINE_MODEL)
no_reserve_skip_SET              := $(call model_set,RESERVE_SKIPS_STORE,false)
no_read_before_write_SOURCE      := $(PROTOCOL_MODEL)
no_read_before_write_SET         := $(call model_set,READ_BEFORE_WRITE,false)
no_remap_entry_kept_SOURCE       := $(PROTOCOL_MODEL)
no_remap_entry_kept_SET          := $(call model_set,KEEP_REMAP_ENTRY,false) $(call model_set,RESETS,0)
no_spare_wait_SOURCE             := $(PROTOCOL_MODEL)
no_spare_wait_SET                := $(call model_set,WAIT_LIVE_SPARE,false)
no_free_after_e4_SOURCE          := $(PROTOCOL_MODEL)
no_free_after_e4_SET             := $(call model_set,FREE_AFTER_E4,false)
no_reset_drain_SOURCE            := $(PROTOCOL_MODEL)
no_reset_drain_SET               := $(call model_set,RESET_DRAIN,false)
no_spare_reload_SOURCE           := $(PROTOCOL_MODEL)
no_spare_reload_SET              := $(call model_set,SPARE_RELOAD,false) $(call model_set,LINES,2)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/model.mk | model-tool
	sed -e '' $($*_SET) $($*_SOURCE) > $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

define model_pass_rule
$(MODEL_BUILD)/$(1).m: $($(1)_SOURCE)
$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1).verifier
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -40 $(MODEL_BUILD)/$(1).log; echo "model: $(1) failed" >&2; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	grep "states," $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /' | tee $$@
endef

define model_fail_rule
$(MODEL_BUILD)/$(1).m: $($(1)_SOURCE)
$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1).verifier
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	  if [ $$$$status -ne 1 ] || ! grep -q "error(s) found" $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) was expected to fail and did not (status $$$$status)" >&2; exit 1; fi
	sed -n -e '/error trace for/{n;n;p;q}' -e '/violated/{p;q}' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1) fails as expected: /' | tee $$@
endef

$(foreach run,$(MODEL_PASS),$(eval $(call model_pass_rule,$(run))))
$(foreach run,$(MODEL_FAIL),$(eval $(call model_fail_rule,$(run))))

model: model-tool $(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_BUILD)/$(run).pass)
	@echo "model: $(words $(MODEL_PASS)) runs passed, $(words $(MODEL_FAIL)) runs without a plan rule failed as expected"

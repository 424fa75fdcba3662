# ============================================================================
# port_rules.mk : port-rule bench runs at both queue sizes
# ============================================================================

PORT_RULES_TOP   := wpq_port_rules_tb
PORT_RULES_DIR   ?= build/port_rules
PORT_RULES_RTL   ?= rtl
PORT_RULES_JOBS  ?= 4
PORT_RULES_SIZES := 79 160
PORT_RULES_RUNS  := remap_release_deadlock remap_release_race_read remap_release_race_write \
                    spare_load_in_reset spare_load_mclk_stopped reg_access_across_reset \
                    phy_lanes_in_reset response_starvation reg_ack_held_across_reset

# Every file of the top but the package, which each size takes from its copy
port_rules_rtl    = $(patsubst rtl/%,$(PORT_RULES_RTL)/%,$(filter-out rtl/wpq_pkg.sv,$(BENCH_RTL)))
PORT_RULES_FILES := $(BENCH_FILES:tb/wpq_tb.sv=tests/wpq_port_rules_tb.sv)

# ============================================================================
# Package copies
# ============================================================================

# The copy must name the size, or a changed package line would build the
# shipped size twice under two names
$(PORT_RULES_DIR)/size%/wpq_pkg.sv: $(PORT_RULES_RTL)/wpq_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int MATCH_ENTRIES +=) *[0-9]+;/\1 $*;/' $< > $@.new
	grep -Eq 'localparam int MATCH_ENTRIES += $*;' $@.new || { echo "no MATCH_ENTRIES line in $<"; exit 1; }
	mv -f $@.new $@

$(PORT_RULES_DIR)/size%/files.f: $(PORT_RULES_DIR)/size%/wpq_pkg.sv FORCE
	printf -- '-v %s\n' $(BENCH_CELLS) > $@.new
	printf '%s\n' $< $(port_rules_rtl) $(BENCH_MACROS) $(PORT_RULES_FILES) >> $@.new
	cmp -s $@.new $@ || mv -f $@.new $@
	rm -f $@.new

.PRECIOUS: $(PORT_RULES_DIR)/size%/wpq_pkg.sv $(PORT_RULES_DIR)/size%/files.f

# ============================================================================
# Verilator builds and runs
# ============================================================================

$(PORT_RULES_DIR)/size%/$(PORT_RULES_TOP): $(PORT_RULES_DIR)/size%/files.f $(port_rules_rtl) $(BENCH_MACROS) $(PORT_RULES_FILES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs $(PORT_RULES_JOBS) \
	    --x-initial unique --x-assign unique \
	    --top-module $(PORT_RULES_TOP) -Mdir $(@D)/obj -o ../$(PORT_RULES_TOP) -f $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# One log per run and size, with the run's wall time as its last line
define port_rules_size
$(PORT_RULES_DIR)/size$(1)/%.log: $(PORT_RULES_DIR)/size$(1)/$(PORT_RULES_TOP) FORCE
	@start=$$$$(date +%s%N); \
	$$< +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+$(BENCH_START) \
	    +test=$$* +period_ns=$(BENCH_PERIOD) > $$@ 2>&1; \
	echo "$$$$start $$$$(date +%s%N)" | awk '{ printf "- wall %.1f s\n", ($$$$2 - $$$$1) / 1e9 }' >> $$@
	@$$(call bench_passed,$$@) && echo "PASS size$(1) $$*" || { grep -m 3 -e "BENCH FAIL" -e "%Error" $$@; echo "FAIL size$(1) $$*"; exit 1; }
endef
$(foreach size,$(PORT_RULES_SIZES),$(eval $(call port_rules_size,$(size))))

.PHONY: bench-port-rules
bench-port-rules: $(foreach size,$(PORT_RULES_SIZES),$(foreach run,$(PORT_RULES_RUNS),$(PORT_RULES_DIR)/size$(size)/$(run).log))

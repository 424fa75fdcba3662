# ============================================================================
# sim.mk : testbench runs in the four-state simulator and Verilator
# ============================================================================

SIMULATOR      ?= poppy
VERILATOR      ?= verilator
BENCH_TOP      ?= wpq_tb
BENCH_PERIOD   ?= 0.952
BENCH_DIR      ?= build/bench

# ============================================================================
# Sources and runs, from the design description
# ============================================================================

# The kit's cell models stand behind the clock and reset wrappers only
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
bench_json      = python3 -c "import json,sys; b=json.load(open('design.json'))$(1); print(b)"
BENCH_RTL      ?= $(shell $(call bench_json,['files']) | tr -d "[]',")
BENCH_MACROS   ?= $(wildcard tb/macros/*.sv)
BENCH_CELLS    ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
BENCH_FILES    ?= $(shell $(call bench_json,['bench']['files']) | tr -d "[]',")
BENCH_RUNS     ?= $(shell python3 -c "import json; print(' '.join(p.replace(' +', ',').lstrip('+') for p in json.load(open('design.json'))['bench']['plusargs']))")

# A run passes when its last line, the simulator's own report aside, is
# BENCH PASS and no line says BENCH FAIL
bench_passed    = grep -v -e '^- ' -e '^ *$$' $(1) | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(1)

# +test=retry +seed=2 runs as test=retry,seed=2
run_plusargs    = $(addprefix +,$(subst $(comma), ,$(1)))
comma          := ,

$(BENCH_DIR)/files.f: design.json FORCE
	@mkdir -p $(@D)
	printf -- '-v %s\n' $(BENCH_CELLS) > $@.new
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) >> $@.new
	cmp -s $@.new $@ || mv -f $@.new $@
	rm -f $@.new

# ============================================================================
# Four-state runs
# ============================================================================

# One log per run
$(BENCH_DIR)/four_state/%.log: $(BENCH_DIR)/files.f FORCE
	@mkdir -p $(@D)
	$(SIMULATOR) sim -f $< --top $(BENCH_TOP) --timescale 1ns/1ps \
	    $(call run_plusargs,$*) +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true
	@$(call bench_passed,$@) || { tail -20 $@; echo "FAIL $*"; exit 1; }

bench-four-state: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/four_state/$(run).log)

# ============================================================================
# Verilator runs, as the sign-off bench check builds them
# ============================================================================

# Uninitialised state starts as BENCH_START gives it: 0 zeros, 1 ones (as in
# the mutant runs), 2 random from BENCH_SEED
BENCH_START    ?= 0
BENCH_SEED     ?= 1

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs $(THREADS) \
	    --x-initial unique --x-assign unique \
	    --top-module $(BENCH_TOP) -Mdir $(@D)/obj -o ../$(BENCH_TOP) -f $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/verilator/%.log: $(BENCH_DIR)/verilator/$(BENCH_TOP) FORCE
	$< +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+$(BENCH_START) \
	    $(call run_plusargs,$*) +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true
	@$(call bench_passed,$@) || { tail -20 $@; echo "FAIL $*"; exit 1; }

bench-verilator: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/$(run).log)

# Seed sweep, as sign-off's gate-level runs reseed: every run of BENCH_RUNS at
# every seed of BENCH_SEEDS, one log each (run with -k to see every failure)
BENCH_SEEDS    ?= 1 2 3
BENCH_SWEEP     = $(BENCH_DIR)/sweep/start$(BENCH_START)

$(BENCH_SWEEP)/%.log: $(BENCH_DIR)/verilator/$(BENCH_TOP) FORCE
	@mkdir -p $(@D)
	@$< +verilator+seed+$(lastword $(subst .seed, ,$*)) +verilator+rand+reset+$(BENCH_START) \
	    $(call run_plusargs,$(firstword $(subst .seed, ,$*))) +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true
	@$(call bench_passed,$@) || { grep -m 3 -e "BENCH FAIL" -e "%Error" $@; echo "FAIL $*"; exit 1; }

bench-sweep: $(foreach seed,$(BENCH_SEEDS),$(foreach run,$(BENCH_RUNS),$(BENCH_SWEEP)/$(run).seed$(seed).log))

.PHONY: bench-four-state bench-verilator bench-sweep FORCE
FORCE:

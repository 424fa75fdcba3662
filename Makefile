# ============================================================================
# Makefile : builds and checks Wetterhorn-WPQ from its sources
# ============================================================================

SHELL         := /bin/bash
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := all

# ============================================================================
# Tool invocations and flow stages
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include tools/top.mk
include flow/wpq_top/wpq_top.mk
include tools/sim.mk
include model/murphi/model.mk

# ============================================================================
# Layout
# ============================================================================

.PHONY: all place
all: place
place: wpq_channel-place wpq_top-place

# ============================================================================
# Sign-off groups run by CI
# ============================================================================

# Function checks need only the sources; each run gets its own folder
.PHONY: function-wpq_channel function-wpq_top
function-wpq_channel:
	$(SIGNOFF) run signoff/wpq_channel.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/function-wpq_channel

function-wpq_top:
	$(SIGNOFF) run signoff/wpq_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/function-wpq_top

# Constraints and taps on the placed layouts
.PHONY: early-wpq_channel early-wpq_top
early-wpq_channel: wpq_channel-place
	$(SIGNOFF) run signoff/wpq_channel.toml -j $(SIGNOFF_CORES) --early build/wpq_channel/place/wpq_channel.def --out build/signoff/early-wpq_channel

early-wpq_top: wpq_top-place
	$(SIGNOFF) run signoff/wpq_top.toml -j $(SIGNOFF_CORES) --early build/wpq_top/place/wpq_top.def --out build/signoff/early-wpq_top

# ============================================================================
# Continuous integration
# ============================================================================

CI_CHECKS = function-wpq_channel function-wpq_top \
            wpq_channel-place wpq_top-place \
            early-wpq_channel early-wpq_top \
            wpq_channel-equivalence

.PHONY: ci
ci:
	scripts/run_checks.sh $(CI_CHECKS)

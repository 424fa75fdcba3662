# ============================================================================
# Makefile : builds and checks Wetterhorn-WPQ from its sources
# ============================================================================

SHELL         := /bin/bash
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
FUNCTION_CORES ?= $(SIGNOFF_CORES)

# Hand-off views: folder, timing corners and modes
HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

.DEFAULT_GOAL := all

# ============================================================================
# Tool invocations and flow stages
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include tools/top.mk
include flow/wpq_top/wpq_top.mk
include tools/sim.mk
include tests/port_rules.mk
include model/murphi/model.mk
include scripts/checks.mk
include tools/checks.mk

# The channel's layout rules hand their own list of barred cells down to the
# netlist they ask for, and their cell LEFs too. Synthesis keeps its own, or
# the netlist's key would change with the target that reached it and
# synthesis would run again.
build/wpq_channel/keys/synth.key build/wpq_channel/synth/wpq_channel.v: DONT_USE_CELLS := $(DONT_USE_CELLS)
build/wpq_channel/keys/synth.key build/wpq_channel/synth/wpq_channel.v: SC_LEF := $(SC_LEF)

# ============================================================================
# Layout
# ============================================================================

.PHONY: all place
all: wpq_channel-final wpq_channel-views wpq_top-final wpq_top-gds
place: wpq_channel-place wpq_top-place

# ============================================================================
# Sign-off groups run by CI
# ============================================================================

# Function checks need only the sources; each run gets its own folder
.PHONY: function-wpq_channel function-wpq_top
function-wpq_channel:
	$(SIGNOFF) run signoff/wpq_channel.toml -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function-wpq_channel

function-wpq_top:
	$(SIGNOFF) run signoff/wpq_top.toml -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function-wpq_top

# Constraints and taps on the placed layouts
.PHONY: early-wpq_channel early-wpq_top
early-wpq_channel: wpq_channel-place
	$(SIGNOFF) run signoff/wpq_channel.toml -j $(SIGNOFF_CORES) --early build/wpq_channel/place/wpq_channel.def --out build/signoff/early-wpq_channel

early-wpq_top: wpq_top-place wpq_channel-views
	$(SIGNOFF) run signoff/wpq_top.toml -j $(SIGNOFF_CORES) --early build/wpq_top/place/wpq_top.def --out build/signoff/early-wpq_top

# ============================================================================
# Continuous integration
# ============================================================================

# The function groups need only the sources, and run beside the layout
# checks with four cores each
CI_BESIDE = function-wpq_channel function-wpq_top
CI_CHECKS = flow-wpq_channel flow-wpq_top flow-selftest \
            early-wpq_channel early-wpq_top \
            floorplan-wpq_channel floorplan-wpq_top floorplan-selftest \
            wpq_channel-equivalence wpq_channel-equivalence-final \
            wpq_top-equivalence wpq_top-equivalence-final equivalence-selftest

.PHONY: ci
ci:
	FUNCTION_CORES=4 scripts/run_checks.sh --beside "$(CI_BESIDE)" $(CI_CHECKS)

# ============================================================================
# Floorplan and scan targets on the placed layouts
# ============================================================================

CHANNEL_CHECK_LEFS = $(TECH_LEF) $(CHANNEL_SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TOP_CHECK_LEFS     = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_LEF)

.PHONY: floorplan-wpq_channel floorplan-wpq_top
floorplan-wpq_channel: wpq_channel-place
	LEVEL=wpq_channel DEF=build/wpq_channel/place/wpq_channel.def SETUP=flow/wpq_channel/setup.tcl \
	LEFS="$(CHANNEL_CHECK_LEFS)" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

floorplan-wpq_top: wpq_top-place
	LEVEL=wpq_top DEF=build/wpq_top/place/wpq_top.def SETUP=flow/wpq_top/setup.tcl \
	LEFS="$(TOP_CHECK_LEFS)" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a layout with a core-side pin moved to the south edge
.PHONY: floorplan-selftest
floorplan-selftest: wpq_channel-place
	mkdir -p build/checks/floorplan-selftest
	awk -v PIN=search_valid -v XPOS=20000 -f tests/cases/move_pin_south.awk \
	    build/wpq_channel/place/wpq_channel.def > build/checks/floorplan-selftest/bad.def
	! LEVEL=wpq_channel DEF=build/checks/floorplan-selftest/bad.def SETUP=flow/wpq_channel/setup.tcl \
	    LEFS="$(CHANNEL_CHECK_LEFS)" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > build/checks/floorplan-selftest/check.log 2>&1
	grep -q "^FAIL pin_sides .*search_valid" build/checks/floorplan-selftest/check.log

# ============================================================================
# Flow results against the pending list
# ============================================================================

# Last stage that each level reaches in CI
CHANNEL_GATE_STAGE ?= final
TOP_GATE_STAGE     ?= final

# The partition's views are made with its gate. The top's synthesis takes
# them only where they exist before it starts, so views made later in the
# same run would have it run again in the next, with every stage after it.
.PHONY: flow-wpq_channel flow-wpq_top flow-selftest
flow-wpq_channel: wpq_channel-$(CHANNEL_GATE_STAGE) wpq_channel-views
	python3 scripts/check_flow.py wpq_channel build/wpq_channel/$(CHANNEL_GATE_STAGE)

flow-wpq_top: wpq_top-$(TOP_GATE_STAGE) build/wpq_top/$(TOP_GATE_STAGE)/checks.txt
	python3 scripts/check_flow.py wpq_top build/wpq_top/$(TOP_GATE_STAGE)

# The gate must fail on negative slack and an unrouted net
flow-selftest:
	! python3 scripts/check_flow.py wpq_channel tests/cases/flow_negative_slack/final /dev/null > build/checks/flow-selftest.out
	grep -q "^FAIL setup_func_slow_core_clk" build/checks/flow-selftest.out
	grep -q "^FAIL unrouted_nets" build/checks/flow-selftest.out

# ============================================================================
# Sign-off and hand-off
# ============================================================================

# Partition first: the top's levels check needs the partition's passing run.
# SIGNOFF_FLAGS passes --record or --release to both runs.
.PHONY: signoff signoff-wpq_channel signoff-wpq_top
signoff:
	scripts/run_checks.sh signoff-wpq_channel signoff-wpq_top own-checks

signoff-wpq_channel: wpq_channel-final wpq_channel-views
	$(SIGNOFF) run signoff/wpq_channel.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/wpq_channel

signoff-wpq_top: wpq_top-final wpq_top-gds
	$(SIGNOFF) run signoff/wpq_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/wpq_top

# Views for chip integration, gathered in one folder with their checksums:
# GDS, routed netlist, abstract, Liberty at each corner, parasitics of each
# extraction corner and the constraints of each mode
handoff_views   = $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/views/$(1).lef \
                  $(foreach c,$(HANDOFF_CORNERS),$(2)/views/$(1)_$(c).lib) \
                  $(foreach c,$(extraction_names),$(2)/final/$(1)_$(c).spef) \
                  $(foreach m,$(HANDOFF_MODES),$(2)/views/$(1).$(m).sdc)
CHANNEL_HANDOFF = $(call handoff_views,wpq_channel,build/wpq_channel)
TOP_HANDOFF     = $(call handoff_views,wpq_top,$(TOP_DIR))

.PHONY: handoff
handoff: $(CHANNEL_HANDOFF) $(TOP_HANDOFF)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/wpq_channel $(HANDOFF_DIR)/wpq_top
	cp $(CHANNEL_HANDOFF) $(HANDOFF_DIR)/wpq_channel/
	cp $(TOP_HANDOFF) $(HANDOFF_DIR)/wpq_top/
	cd $(HANDOFF_DIR) && sha256sum */* > SHA256SUMS

# ============================================================================
# Pictures for the documents
# ============================================================================

# doc/images/*.png are generated by this target from the final layouts. The
# labels of the instance names need the viewer's window, which runs without a
# display and closes at the end of the script, or stays open on an error.
.PHONY: pictures
pictures: wpq_channel-final wpq_top-final
	@mkdir -p build/checks
	QT_QPA_PLATFORM=offscreen LEFS="$(CHANNEL_CHECK_LEFS)" DEF=build/wpq_channel/final/wpq_channel.def \
	    RESOLUTION=0.16 PICTURE=doc/images/wpq_channel.png \
	    timeout 300 openroad -gui -no_init -no_splash scripts/layout_picture.tcl > build/checks/picture_channel.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_CHECK_LEFS)" DEF=build/wpq_top/final/wpq_top.def \
	    RESOLUTION=0.62 PICTURE=doc/images/wpq_top.png \
	    timeout 300 openroad -gui -no_init -no_splash scripts/layout_picture.tcl > build/checks/picture_top.log 2>&1

# The unit inventory table in the specification's size section, generated
# from the top's synthesized netlist
.PHONY: top-inventory
top-inventory: $(TOP_NETLIST)
	python3 scripts/top_inventory.py $(TOP_NETLIST) $(TOP_DIR)/synth/liberty.f --update doc/specification.rst

# ============================================================================
# Hold-buffer and clock report
# ============================================================================

# doc/clock_and_hold_report.rst is generated from the logs of these checks on
# the latest layouts, with the runs and commits of runs/layouts.csv. The
# document is written even where a check misses, and lists the misses.
REPORT_CHECKS = hold-buffers-wpq_channel hold-buffers-wpq_top insertion-delay-wpq_channel \
                insertion-delay-wpq_top flat-timing

.PHONY: report report-document
report:
	scripts/run_checks.sh $(REPORT_CHECKS); status=$$?; \
	$(MAKE) --no-print-directory report-document && exit $$status

report-document:
	python3 scripts/clock_hold_report.py runs/layouts.csv $(CHECK_DIR) doc/clock_and_hold_report.rst

# ============================================================================
# Gate figures of the top's stages
# ============================================================================

.PRECIOUS: build/wpq_top/keys/checks_%.key

build/wpq_top/keys/checks_%.key: build/wpq_top/%/wpq_top.odb $(PARTITION_LIB_FAST) FORCE
	$(call content_key,$< $(PARTITION_LIB_FAST) $(TOP_SDC) $(TOP_SETUP) flow/wpq_top/checks.tcl,$(KIT_VT))

build/wpq_top/%/checks.txt: build/wpq_top/keys/checks_%.key
	FAST_LIB_FILES='$(TOP_FAST_LIBS)' CHECK_STAGE=$* THREADS=$(TOP_THREADS) \
	    $(call layout_step,flow/wpq_top/checks.tcl,$(@D)/checks.log)

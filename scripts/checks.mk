# ============================================================================
# checks.mk : scan, reset, threshold, hold, clock and flat timing checks
# ============================================================================

CHECK_DIR       ?= build/verify
CHECK_THREADS   ?= 4
CHECK_TIMEOUT   ?= 900
CHECK_LEVELS    := wpq_channel wpq_top
CHECK_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Kit views
# ============================================================================

# Layouts may hold cells of any threshold voltage, so every one is read
CHECK_VT        := R L SL
CHECK_LIB_DIR   := $(CHECK_PLATFORM)/lib/NLDM
CHECK_KIT_LEFS  := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(CHECK_VT),$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
check_libs       = $(foreach vt,$(CHECK_VT), \
                     $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                     $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                     $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                     $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                     $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz) \
                   $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib

# $(call partition_lib,LEVEL,CORNER): the partition's timing view, at the top
partition_lib    = $(if $(filter wpq_top,$(1)),$(PARTITION_VIEWS)/wpq_channel_$(2).lib)

# $(call mode_sdc,LEVEL): each mode with its constraints, functional first
mode_sdc         = func constraints/$(1).func.sdc shift constraints/$(1).shift.sdc

wpq_channel_CHECK_LEFS = $(CHECK_KIT_LEFS) $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef
wpq_top_CHECK_LEFS     = $(CHECK_KIT_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(PARTITION_LEF)
wpq_channel_CHAINS     = 8
wpq_top_CHAINS         = 36

# Cell models are read in place. They exist in RVT only, so netlists are
# simulated with every cell renamed to its RVT twin of the same function.
CHECK_CELL_MODELS  = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
                     $(CHECK_PLATFORM)/verilog/stdcell/empty.v
CHECK_MACRO_MODELS = tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv
rvt_names          = sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g'

# ============================================================================
# Inputs
# ============================================================================

# Latest layout of a level, routed before placed
latest_layout = $(firstword $(wildcard $(foreach stage,final route cts place,build/$(1)/$(stage)/$(1).def)))

# Latest stage of a level with extracted parasitics
latest_parasitics = $(firstword $(wildcard $(foreach stage,final route,build/$(1)/$(stage)/$(1).spef)))

check_rtl = $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
wpq_channel_CHECK_RTL = $(call check_rtl,designs/wpq_channel.json)
wpq_top_CHECK_RTL     = $(call check_rtl,design.json)

# $(call judge,LOG,NAME,STATUS): prints the verdict lines of a log and passes
# only on a zero exit status with a closing line that counts no failure
judge = grep -E '^(PASS|FAIL) |^     [a-z]|^$(2)[a-z_]*: ' $(1); \
        grep -Eq '^$(2)[a-z_]*: [0-9]+ passed' $(1) || { tail -n 5 $(1); echo "$(2): no verdict"; }; \
        test $(3) -eq 0 || { grep -A1 '^ERROR' $(1) | head -n 6; echo "$(2): exit status $(3)"; }; \
        test $(3) -eq 0 && grep -Eq '^$(2)[a-z_]*: [0-9]+ passed, 0 failed$$' $(1)

# $(call expect_failure,LOG,PATTERN): a self-test passes when the check
# failed for the reason it was given
expect_failure = if grep -Eq '^[a-z_]+: [0-9]+ passed, 0 failed$$' $(1); then \
                     echo "self-test: the check passed on a bad input"; exit 1; fi; \
                 grep -Eq '$(2)' $(1) || { echo "self-test: no '$(2)' in $(1)"; exit 1; }; \
                 echo "self-test: failed as it should ('$(2)')"

# ============================================================================
# Four-state reset simulation on RTL
# ============================================================================

# $(call reset_run,LEVEL,RTL,DIR,PREFIX): PREFIX "-" lets a self-test go on
define reset_run
	@mkdir -p $(3)
	$(4)@missing="$(filter-out $(wildcard $(2)),$(2))"; \
	if [ -n "$$missing" ]; then \
	    { echo "FAIL rtl: missing $$missing"; echo "reset_x: 0 passed, 1 failed"; } | tee $(3)/reset.log; exit 1; fi; \
	$(call four_state_run,$(CHECK_CELL_MODELS) $(2) $(CHECK_MACRO_MODELS) tests/reset_x_check.sv \
	    tests/reset_x_$(subst wpq_,,$(1))_tb.sv,reset_x_$(subst wpq_,,$(1))_tb,$(3)/reset.log,); \
	status=$$?; $(call judge,$(3)/reset.log,reset_x,$$status)
endef

.PHONY: reset-x-wpq_channel reset-x-wpq_top reset-x-selftest
reset-x-wpq_channel:
	$(call reset_run,wpq_channel,$(wpq_channel_CHECK_RTL),$(CHECK_DIR)/reset_x/wpq_channel)

reset-x-wpq_top:
	$(call reset_run,wpq_top,$(wpq_top_CHECK_RTL),$(CHECK_DIR)/reset_x/wpq_top)

# The partition's mclk and mclk_div2 muxes drive X
reset-x-selftest:
	$(call reset_run,wpq_channel,$(patsubst rtl/wpq_clock_mux.sv,tests/cases/wpq_clock_mux_x.sv,$(wpq_channel_CHECK_RTL)),$(CHECK_DIR)/selftest/reset_x,-)
	@$(call expect_failure,$(CHECK_DIR)/selftest/reset_x/reset.log,phy_tx_valid X or Z in)

# ============================================================================
# Scan shift simulation on the latest layout
# ============================================================================

# $(call scan_trace,LEVEL,DEF,DIR,PARTITION_DIR): chain table and netlist
define scan_trace
	@mkdir -p $(3)
	@test -n "$(2)" || { echo "FAIL layout: no layout of $(1)"; exit 1; }
	@echo "scan chains of $(2)"
	@LEVEL=$(1) DEF=$(2) LEFS="$($(1)_CHECK_LEFS)" TABLE=$(3)/chains.txt NETLIST=$(3)/layout.v \
	    PARTITION_TABLE=$(if $(4),$(4)/chains.txt) \
	    $(call check_session,scripts/scan_chains.tcl,$(3)/chains.log) || { tail -n 5 $(3)/chains.log; exit 1; }
	@grep '^chain ' $(3)/chains.log
	@$(rvt_names) $(3)/layout.v > $(3)/simulated.v
endef

# $(call scan_simulate,LEVEL,DIR,PARTITION_DIR,PREFIX): the pattern through
# every chain, with partitions as their own layout's netlist
define scan_simulate
	@rm -f $(2)/shift.log
	$(4)@$(call four_state_run,$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(if $(3),$(3)/simulated.v) \
	    $(2)/simulated.v tests/scan_shift_tb.sv,scan_shift_tb,$(2)/shift.log, \
	    -DSCAN_LEVEL=$(1) -DSCAN_CHAINS=$($(1)_CHAINS) $(if $(filter wpq_channel,$(1)),-DSCAN_CORE_CLOCK) \
	    +table=$(2)/chains.txt); \
	status=$$?; $(call judge,$(2)/shift.log,scan_shift,$$status)
endef

.PHONY: scan-shift-wpq_channel scan-shift-wpq_top scan-shift-selftest
$(CHECK_DIR)/scan/wpq_channel/chains.txt: FORCE
	$(call scan_trace,wpq_channel,$(call latest_layout,wpq_channel),$(@D),)

$(CHECK_DIR)/scan/wpq_top/chains.txt: $(CHECK_DIR)/scan/wpq_channel/chains.txt FORCE
	$(call scan_trace,wpq_top,$(call latest_layout,wpq_top),$(@D),$(CHECK_DIR)/scan/wpq_channel)

scan-shift-wpq_channel: $(CHECK_DIR)/scan/wpq_channel/chains.txt
	$(call scan_simulate,wpq_channel,$(CHECK_DIR)/scan/wpq_channel,)

scan-shift-wpq_top: $(CHECK_DIR)/scan/wpq_top/chains.txt
	$(call scan_simulate,wpq_top,$(CHECK_DIR)/scan/wpq_top,$(CHECK_DIR)/scan/wpq_channel)

# One chain link of the partition cut
scan-shift-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/scan
	awk -f tests/cases/cut_scan_link.awk $(call latest_layout,wpq_channel) > $(CHECK_DIR)/selftest/scan/wpq_channel.def
	$(call scan_trace,wpq_channel,$(CHECK_DIR)/selftest/scan/wpq_channel.def,$(CHECK_DIR)/selftest/scan,)
	$(call scan_simulate,wpq_channel,$(CHECK_DIR)/selftest/scan,,-)
	@$(call expect_failure,$(CHECK_DIR)/selftest/scan/shift.log,^FAIL chain)

# ============================================================================
# SLVT share
# ============================================================================

# $(call slvt_run,LEVEL,DEF,DIR,PREFIX)
define slvt_run
	@mkdir -p $(3)
	$(4)@LEVEL=$(1) DEF=$(2) LEFS="$($(1)_CHECK_LEFS)" \
	    $(call check_session,scripts/slvt_share.tcl,$(3)/slvt.log); \
	status=$$?; $(call judge,$(3)/slvt.log,slvt_share,$$status)
endef

.PHONY: slvt-share-wpq_channel slvt-share-wpq_top slvt-share-selftest
slvt-share-wpq_channel slvt-share-wpq_top: slvt-share-%:
	$(call slvt_run,$*,$(call latest_layout,$*),$(CHECK_DIR)/slvt/$*)

# A third of the partition's cells in SLVT
slvt-share-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/slvt
	awk -f tests/cases/slvt_cells.awk $(call latest_layout,wpq_channel) > $(CHECK_DIR)/selftest/slvt/wpq_channel.def
	$(call slvt_run,wpq_channel,$(CHECK_DIR)/selftest/slvt/wpq_channel.def,$(CHECK_DIR)/selftest/slvt,-)
	@$(call expect_failure,$(CHECK_DIR)/selftest/slvt/slvt.log,^FAIL slvt_share)

# ============================================================================
# Hold-buffer share
# ============================================================================

# $(call hold_run,LEVEL,DEF,DIR,PREFIX,EXTRA_SDC)
define hold_run
	@mkdir -p $(3)
	$(4)@LEVEL=$(1) DEF=$(2) LEFS="$($(1)_CHECK_LEFS)" EXTRA_SDC=$(5) \
	    SLOW_LIBS="$(call check_libs,SS) $(call partition_lib,$(1),SS)" \
	    FAST_LIBS="$(call check_libs,FF) $(call partition_lib,$(1),FF)" \
	    MODE_SDC="$(call mode_sdc,$(1))" PLATFORM_DIR=$(CHECK_PLATFORM) SPEF=$(patsubst %.def,%.spef,$(2)) \
	    $(call check_session,scripts/hold_buffers.tcl,$(3)/hold.log); \
	status=$$?; $(call judge,$(3)/hold.log,hold_buffers,$$status)
endef

.PHONY: hold-buffers-wpq_channel hold-buffers-wpq_top hold-buffers-selftest
hold-buffers-wpq_channel hold-buffers-wpq_top: hold-buffers-%:
	$(call hold_run,$*,$(call latest_layout,$*),$(CHECK_DIR)/hold/$*)

# Every buffer of the partition made a hold buffer, in a layout past its
# clock tree (the folder names the stage); then the partition's own layout
# with a hold uncertainty that no path meets
hold-buffers-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/hold/route
	awk -f tests/cases/hold_buffers.awk $(call latest_layout,wpq_channel) > $(CHECK_DIR)/selftest/hold/route/wpq_channel.def
	$(call hold_run,wpq_channel,$(CHECK_DIR)/selftest/hold/route/wpq_channel.def,$(CHECK_DIR)/selftest/hold,-)
	@$(call expect_failure,$(CHECK_DIR)/selftest/hold/hold.log,^FAIL hold_buffer_share)
	$(call hold_run,wpq_channel,$(call latest_layout,wpq_channel),$(CHECK_DIR)/selftest/hold/slack,-,tests/cases/hold_uncertainty.sdc)
	@$(call expect_failure,$(CHECK_DIR)/selftest/hold/slack/hold.log,^FAIL hold_met_func_FF)

# ============================================================================
# Insertion delay and skew
# ============================================================================

# $(call insertion_run,LEVEL,DEF,DIR,EXTRA_SDC,PREFIX,PARTITION_DIR): the
# top reads the partition's figures from PARTITION_DIR
define insertion_run
	@mkdir -p $(3)
	$(5)@LEVEL=$(1) DEF=$(2) LEFS="$($(1)_CHECK_LEFS)" \
	    SLOW_LIBS="$(call check_libs,SS) $(call partition_lib,$(1),SS)" \
	    FAST_LIBS="$(call check_libs,FF) $(call partition_lib,$(1),FF)" \
	    MODE_SDC="$(call mode_sdc,$(1))" EXTRA_SDC=$(4) PLATFORM_DIR=$(CHECK_PLATFORM) \
	    SPEF=$(patsubst %.def,%.spef,$(2)) FIGURES=$(3)/figures.txt \
	    PARTITION_FIGURES=$(6)/figures.txt \
	    $(call check_session,scripts/insertion_delay.tcl,$(3)/insertion.log); \
	status=$$?; $(call judge,$(3)/insertion.log,insertion_delay,$$status)
endef

.PHONY: insertion-delay-wpq_channel insertion-delay-wpq_top insertion-delay-selftest
insertion-delay-wpq_channel:
	$(call insertion_run,wpq_channel,$(call latest_layout,wpq_channel),$(CHECK_DIR)/insertion/wpq_channel,)

# The top adds the partition's own insertion, measured first, to its pins
insertion-delay-wpq_top:
	$(call insertion_run,wpq_channel,$(call latest_layout,wpq_channel),$(CHECK_DIR)/insertion/wpq_top/partition,,-)
	$(call insertion_run,wpq_top,$(call latest_layout,wpq_top),$(CHECK_DIR)/insertion/wpq_top,,,$(CHECK_DIR)/insertion/wpq_top/partition)

# Every clock 700 ps late at its source, then the core_clk pin without its
# lag in shift
insertion-delay-selftest:
	$(call insertion_run,wpq_channel,$(call latest_layout,wpq_channel),$(CHECK_DIR)/selftest/insertion,tests/cases/late_clock.sdc,-)
	@$(call expect_failure,$(CHECK_DIR)/selftest/insertion/insertion.log,^FAIL mclk_insertion_limit +max [0-9][0-9][0-9])
	$(call insertion_run,wpq_channel,$(call latest_layout,wpq_channel),$(CHECK_DIR)/selftest/insertion_lag,tests/cases/core_clk_without_lag.sdc,-)
	@$(call expect_failure,$(CHECK_DIR)/selftest/insertion_lag/insertion.log,^FAIL scan_clk_spread +[0-9.]+ ps over all sinks)

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

PARTITION_INSTANCES := u_channel0 u_channel1 u_channel2 u_channel3
FLAT_TOP_SPEF        = $(call latest_parasitics,wpq_top)
FLAT_PARTITION_SPEF  = $(call latest_parasitics,wpq_channel)

# $(call flat_run,MODE,DIR,EXTRA_SDC,PREFIX): both corners of one mode, each
# level with the netlist and parasitics of its latest extracted stage
define flat_run
	@mkdir -p $(2)
	$(4)@MODE=$(1) PARTITIONS="$(PARTITION_INSTANCES)" \
	    TOP_SPEF=$(or $(FLAT_TOP_SPEF),build/wpq_top/route/wpq_top.spef) \
	    TOP_NETLIST=$(patsubst %.spef,%.v,$(or $(FLAT_TOP_SPEF),build/wpq_top/route/wpq_top.spef)) \
	    PARTITION_SPEF=$(or $(FLAT_PARTITION_SPEF),build/wpq_channel/route/wpq_channel.spef) \
	    PARTITION_NETLIST=$(patsubst %.spef,%.v,$(or $(FLAT_PARTITION_SPEF),build/wpq_channel/route/wpq_channel.spef)) \
	    SLOW_LIBS="$(call check_libs,SS)" FAST_LIBS="$(call check_libs,FF)" \
	    SDC=constraints/wpq_top.$(1).sdc EXTRA_SDC=$(3) \
	    $(call check_session,scripts/flat_timing.tcl,$(2)/$(1).log); \
	status=$$?; $(call judge,$(2)/$(1).log,flat_timing_$(1),$$status)
endef

.PHONY: flat-timing flat-timing-func flat-timing-shift flat-timing-selftest
flat-timing-func flat-timing-shift: flat-timing-%:
	$(call flat_run,$*,$(CHECK_DIR)/flat,)

# Both modes run, and the target fails if either did
flat-timing:
	$(call flat_run,func,$(CHECK_DIR)/flat,,-)
	$(call flat_run,shift,$(CHECK_DIR)/flat,,-)
	@grep -q '^flat_timing_func: [0-9]* passed, 0 failed$$' $(CHECK_DIR)/flat/func.log
	@grep -q '^flat_timing_shift: [0-9]* passed, 0 failed$$' $(CHECK_DIR)/flat/shift.log

# core_clk at a tenth of its period. Until both levels have parasitics the
# check stops at its inputs, which is then the failure expected.
flat-timing-selftest:
	$(call flat_run,func,$(CHECK_DIR)/selftest/flat,tests/cases/fast_core_clk.sdc,-)
	@$(call expect_failure,$(CHECK_DIR)/selftest/flat/func.log,^FAIL (func_slow_setup|inputs))

# ============================================================================
# Supply vias on the register files' pins
# ============================================================================

# The partition's macro grid lands on the register files' M4 supply bars,
# which a black box at the top does not show, so the landings are held to
# the register file's LEF on the partition's own layout. Where the register
# file is read as empty a landing stands alone, so its height is held to
# rule M4.W.3 as well.
REGFILE_LEF = $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef

.PHONY: macro-landings-wpq_channel macro-landings-selftest
macro-landings-wpq_channel:
	@mkdir -p $(CHECK_DIR)/landings
	python3 scripts/macro_landings.py $(call latest_layout,wpq_channel) $(REGFILE_LEF) \
	    > $(CHECK_DIR)/landings/wpq_channel.log 2>&1; \
	status=$$?; $(call judge,$(CHECK_DIR)/landings/wpq_channel.log,macro_landings,$$status)

# One via of the macro grid moved 60 nm off its bar, then every landing drawn
# at the bar's full 0.096 um
macro-landings-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/landings
	awk '!done && /SHAPE STRIPE .* VIA45_1_7_58_58/ { match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	    sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " xy[2] + 60 " )"); done = 1 } { print }' \
	    $(call latest_layout,wpq_channel) > $(CHECK_DIR)/selftest/landings/wpq_channel.def
	-python3 scripts/macro_landings.py $(CHECK_DIR)/selftest/landings/wpq_channel.def $(REGFILE_LEF) \
	    > $(CHECK_DIR)/selftest/landings/check.log 2>&1
	@$(call expect_failure,$(CHECK_DIR)/selftest/landings/check.log,^FAIL landings_on_pins)
	sed -E '/^ *- VIA45_[0-9_]+_inset /s/RECT M4 \( (-?[0-9]+) -?[0-9]+ \) \( (-?[0-9]+) -?[0-9]+ \)/RECT M4 ( \1 -48 ) ( \2 48 )/' \
	    $(call latest_layout,wpq_channel) > $(CHECK_DIR)/selftest/landings/height.def
	-python3 scripts/macro_landings.py $(CHECK_DIR)/selftest/landings/height.def $(REGFILE_LEF) \
	    > $(CHECK_DIR)/selftest/landings/height.log 2>&1
	@$(call expect_failure,$(CHECK_DIR)/selftest/landings/height.log,^FAIL landing_heights)

# ============================================================================
# Hand-off views against their sources
# ============================================================================

# The checks read the copies in HANDOFF_DIR, which the handoff target
# gathers, against the layout that they were made from
wpq_channel_FINAL    = build/wpq_channel/final
wpq_top_FINAL        = $(TOP_DIR)/final
wpq_channel_VIEW_SDC = constraints/wpq_channel.func.sdc
wpq_top_VIEW_SDC     = $(TOP_VIEW_SDC)
HANDOFF_CHECK_DIR    = $(CHECK_DIR)/handoff
CHECK_TECH_LEF       = $(firstword $(CHECK_KIT_LEFS))

# The top's netlist holds the partitions as cells of their slow view
handoff_libs = $(call check_libs,$(2)) $(if $(filter wpq_top,$(1)),$(HANDOFF_DIR)/wpq_channel/wpq_channel_$(2).lib)

# Abstract LEF: pins, layers and outline against the final DEF

# $(call lef_run,LEVEL,LEF,DIR,PREFIX)
define lef_run
	@mkdir -p $(3)
	$(4)@python3 scripts/abstract_lef.py $(2) $($(1)_FINAL)/$(1).def $(CHECK_TECH_LEF) > $(3)/lef.log 2>&1; \
	status=$$?; $(call judge,$(3)/lef.log,abstract_lef,$$status)
endef

.PHONY: handoff-lef-wpq_channel handoff-lef-wpq_top handoff-lef-selftest
handoff-lef-wpq_channel handoff-lef-wpq_top: handoff-lef-%: handoff
	$(call lef_run,$*,$(HANDOFF_DIR)/$*/$*.lef,$(HANDOFF_CHECK_DIR)/$*)

# One pin of the partition's abstract moved by two tracks
handoff-lef-selftest: handoff
	@mkdir -p $(HANDOFF_CHECK_DIR)/selftest/lef
	awk -v PIN=search_valid -v SHIFT=0.432 -f tests/cases/move_lef_pin.awk \
	    $(HANDOFF_DIR)/wpq_channel/wpq_channel.lef > $(HANDOFF_CHECK_DIR)/selftest/lef/wpq_channel.lef
	$(call lef_run,wpq_channel,$(HANDOFF_CHECK_DIR)/selftest/lef/wpq_channel.lef,$(HANDOFF_CHECK_DIR)/selftest/lef,-)
	@$(call expect_failure,$(HANDOFF_CHECK_DIR)/selftest/lef/lef.log,^FAIL pin_shapes .*search_valid)

# Liberty: port slacks of each corner's view against flat timing of the same
# layout at that corner, within half the 8 ps hold uncertainty of every clock,
# as the integration notes derive
VIEW_TIMING_BOUND ?= 4.0

# $(call view_table,LEVEL,CORNER,SIDE,VIEW_LIB,DIR): one side's port slacks;
# the top's flat side reads the partitions' netlist and parasitics as well
define view_table
	@mkdir -p $(5)
	@SIDE=$(3) LEVEL=$(1) LIBS="$(call check_libs,$(2))" SDC=$($(1)_VIEW_SDC) VIEW_LIB=$(4) \
	    NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
	    $(if $(filter wpq_top,$(1)),PARTITIONS="$(PARTITION_INSTANCES)" \
	        PARTITION_NETLIST=$(HANDOFF_DIR)/wpq_channel/wpq_channel.v \
	        PARTITION_SPEF=$(HANDOFF_DIR)/wpq_channel/wpq_channel_$(2).spef) \
	    TABLE=$(5)/$(3)_$(2).txt $(call check_session,scripts/view_timing.tcl,$(5)/$(3)_$(2).log); \
	status=$$?; $(call judge,$(5)/$(3)_$(2).log,view_timing_$(3),$$status)
endef

define view_timing_rules
$(HANDOFF_CHECK_DIR)/$(1)/view_$(2).txt: handoff $$($(1)_VIEW_SDC)
	$$(call view_table,$(1),$(2),view,$$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib,$$(@D))

$(HANDOFF_CHECK_DIR)/$(1)/flat_$(2).txt: handoff $$($(1)_VIEW_SDC)
	$$(call view_table,$(1),$(2),flat,,$$(@D))
endef

$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_timing_rules,$(level),$(corner)))))

.PHONY: handoff-timing-wpq_channel handoff-timing-wpq_top handoff-timing-selftest
handoff-timing-wpq_channel handoff-timing-wpq_top: handoff-timing-%: \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/%/view_$(corner).txt $(HANDOFF_CHECK_DIR)/%/flat_$(corner).txt)
	@python3 scripts/compare_view_timing.py $(VIEW_TIMING_BOUND) $(HANDOFF_CHECK_DIR)/$* $(HANDOFF_CORNERS) \
	    > $(HANDOFF_CHECK_DIR)/$*/compare.log 2>&1; \
	status=$$?; $(call judge,$(HANDOFF_CHECK_DIR)/$*/compare.log,view_timing,$$status)

# The partition's fast view given as its slow one
handoff-timing-selftest: $(HANDOFF_CHECK_DIR)/wpq_channel/flat_SS.txt
	@mkdir -p $(HANDOFF_CHECK_DIR)/selftest/timing
	cp $< $(HANDOFF_CHECK_DIR)/selftest/timing/
	$(call view_table,wpq_channel,SS,view,$(HANDOFF_DIR)/wpq_channel/wpq_channel_FF.lib,$(HANDOFF_CHECK_DIR)/selftest/timing)
	-python3 scripts/compare_view_timing.py $(VIEW_TIMING_BOUND) $(HANDOFF_CHECK_DIR)/selftest/timing SS \
	    > $(HANDOFF_CHECK_DIR)/selftest/timing/compare.log 2>&1
	@$(call expect_failure,$(HANDOFF_CHECK_DIR)/selftest/timing/compare.log,^FAIL setup_SS)

# Netlist: the handed-off file is the routed netlist that the equivalence
# checks carry back to the RTL

# $(call netlist_run,LEVEL,NETLIST,DIR,PREFIX): each proof must be newer
# than the netlist that it proved
define netlist_run
	@mkdir -p $(3)
	$(4)@level=$(dir $($(1)_FINAL)); proved=$($(1)_FINAL)/$(1).v; failed=0; \
	{ for pair in equivalence:synth/$(1).v equivalence_final:final/$(1).v; do \
	      pass=$$level$${pair%%:*}/pass; netlist=$$level$${pair#*:}; \
	      if [ -f $$pass ] && [ $$pass -nt $$netlist ]; then echo "PASS proof                           $$pass"; \
	      else echo "FAIL proof                           $$pass missing or older than $$netlist"; failed=$$((failed + 1)); fi; \
	  done; \
	  if cmp -s $(2) $$proved; then echo "PASS same_netlist                    $(notdir $(2)) is $$proved"; \
	  else echo "FAIL same_netlist                    $(2) differs from $$proved"; failed=$$((failed + 1)); fi; \
	  echo "handoff_netlist: $$((3 - failed)) passed, $$failed failed"; } > $(3)/netlist.log; \
	$(call judge,$(3)/netlist.log,handoff_netlist,0)
endef

.PHONY: handoff-netlist-wpq_channel handoff-netlist-wpq_top handoff-netlist-selftest
handoff-netlist-wpq_channel handoff-netlist-wpq_top: handoff-netlist-%: %-equivalence-final handoff
	$(call netlist_run,$*,$(HANDOFF_DIR)/$*/$*.v,$(HANDOFF_CHECK_DIR)/$*)

# The first AND2x2 of the partition's handed-off netlist made an OR2x2. The
# equivalence checks' own self-tests show that they find the same change.
handoff-netlist-selftest: wpq_channel-equivalence-final-selftest equivalence-selftest handoff
	@mkdir -p $(HANDOFF_CHECK_DIR)/selftest/netlist
	sed '0,/^ *AND2x2_ASAP7_75t_R /s/AND2x2_ASAP7_75t_R /OR2x2_ASAP7_75t_R /' $(HANDOFF_DIR)/wpq_channel/wpq_channel.v \
	    > $(HANDOFF_CHECK_DIR)/selftest/netlist/wpq_channel.v
	$(call netlist_run,wpq_channel,$(HANDOFF_CHECK_DIR)/selftest/netlist/wpq_channel.v,$(HANDOFF_CHECK_DIR)/selftest/netlist,-)
	@$(call expect_failure,$(HANDOFF_CHECK_DIR)/selftest/netlist/netlist.log,^FAIL same_netlist)

# Constraints: each mode's hand-off file read on the routed netlist without
# an object that matches nothing

# $(call sdc_run,LEVEL,MODE,SDC,DIR,PREFIX)
define sdc_run
	@mkdir -p $(4)
	$(5)@LEVEL=$(1) LIBS="$(call handoff_libs,$(1),SS)" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC=$(3) \
	    $(call check_session,scripts/constraint_objects.tcl,$(4)/$(2).log); \
	status=$$?; $(call judge,$(4)/$(2).log,constraint_objects,$$status)
endef

.PHONY: handoff-sdc-wpq_channel handoff-sdc-wpq_top handoff-sdc-selftest
handoff-sdc-wpq_channel handoff-sdc-wpq_top: handoff-sdc-%: handoff
	$(call sdc_run,$*,func,$(HANDOFF_DIR)/$*/$*.func.sdc,$(HANDOFF_CHECK_DIR)/$*/sdc)
	$(call sdc_run,$*,shift,$(HANDOFF_DIR)/$*/$*.shift.sdc,$(HANDOFF_CHECK_DIR)/$*/sdc)

# One port of the partition's func constraints renamed
handoff-sdc-selftest: handoff
	@mkdir -p $(HANDOFF_CHECK_DIR)/selftest/sdc
	sed '0,/get_ports {search_valid}/s//get_ports {search_void}/' $(HANDOFF_DIR)/wpq_channel/wpq_channel.func.sdc \
	    > $(HANDOFF_CHECK_DIR)/selftest/sdc/wpq_channel.func.sdc
	$(call sdc_run,wpq_channel,func,$(HANDOFF_CHECK_DIR)/selftest/sdc/wpq_channel.func.sdc,$(HANDOFF_CHECK_DIR)/selftest/sdc,-)
	@$(call expect_failure,$(HANDOFF_CHECK_DIR)/selftest/sdc/func.log,^FAIL unmatched_objects .*search_void)

.PHONY: handoff-checks handoff-selftests
handoff-checks: $(foreach level,$(CHECK_LEVELS),handoff-lef-$(level) handoff-timing-$(level) \
                handoff-netlist-$(level) handoff-sdc-$(level))

handoff-selftests: handoff-lef-selftest handoff-timing-selftest handoff-netlist-selftest handoff-sdc-selftest

# ============================================================================
# Top grid drop at the partitions' supply pins
# ============================================================================

# The top's sign-off draws each partition's current at one node per supply
# pin, in the pin's middle. This check spreads it along the pins instead and
# solves the top's M6 and M7 grid from the feed points, with the top's cells
# and SRAMs at their own power. It runs after both sign-off runs, whose power
# figures it takes.
PARTITION_IR_INPUTS = PLATFORM_DIR=$(CHECK_PLATFORM) LEFS="$(wpq_top_CHECK_LEFS)" \
                      DEF=$(call latest_layout,wpq_top) LIMITS=signoff/wpq_top.limits.toml \
                      TOP_POWER=build/signoff/wpq_top/power/instances.tsv \
                      PARTITION_POWER=build/signoff/wpq_channel/report.json PARTITION_MASTER=wpq_channel

.PHONY: partition-ir partition-ir-selftest
partition-ir:
	@mkdir -p $(CHECK_DIR)/partition_ir
	$(PARTITION_IR_INPUTS) SOURCES=signoff/wpq_top.sources.toml \
	    openroad -python -no_splash -exit scripts/partition_ir.py > $(CHECK_DIR)/partition_ir/check.log 2>&1; \
	status=$$?; $(call judge,$(CHECK_DIR)/partition_ir/check.log,partition_ir,$$status)

# Only the first three feed points of each net
partition-ir-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/partition_ir
	awk '/^sources\./ { count = 0; print; next } /^ *\[/ { if (count++ < 3) print; next } { print }' \
	    signoff/wpq_top.sources.toml > $(CHECK_DIR)/selftest/partition_ir/sources.toml
	-$(PARTITION_IR_INPUTS) SOURCES=$(CHECK_DIR)/selftest/partition_ir/sources.toml \
	    openroad -python -no_splash -exit scripts/partition_ir.py > $(CHECK_DIR)/selftest/partition_ir/check.log 2>&1
	@$(call expect_failure,$(CHECK_DIR)/selftest/partition_ir/check.log,^FAIL VDD .* spread)

# ============================================================================
# Invariants behind the mutants that no bench can catch
# ============================================================================

# Each unit's properties are bound to its RTL and proved by k-induction from
# a reset in the first cycle, with every other register free. Kit cells and
# macros are read as the models in tests/formal/kit_cells.v. wpq_channel has
# no reset in its property, which holds with scan_en low.
INVARIANT_UNITS := wpq_issue wpq_match_array wpq_retry_engine wpq_line_store wpq_channel

.PHONY: invariants invariants-selftest
invariants: $(foreach unit,$(INVARIANT_UNITS),invariants-$(unit))

invariants-%:
	@mkdir -p $(CHECK_DIR)/invariants
	sby -f -d $(CHECK_DIR)/invariants/$* tests/formal/$*.sby > $(CHECK_DIR)/invariants/$*.log 2>&1; \
	status=$$?; grep -E 'summary|DONE' $(CHECK_DIR)/invariants/$*.log; \
	test $$status -eq 0 && grep -q 'DONE (PASS' $(CHECK_DIR)/invariants/$*.log

# A select state that is reached after two cycles, claimed unreachable, a
# drain word gate that may stay closed at an enabled edge, a partition drain
# gate with its test pin inverted, and an issue unit that reads drain_data
invariants-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/invariants
	sed 's#tests/formal/wpq_issue_props.sv#tests/cases/invariant_false/wpq_issue_props.sv#' tests/formal/wpq_issue.sby \
	    > $(CHECK_DIR)/selftest/invariants/wpq_issue.sby
	-sby -f -d $(CHECK_DIR)/selftest/invariants/wpq_issue $(CHECK_DIR)/selftest/invariants/wpq_issue.sby \
	    > $(CHECK_DIR)/selftest/invariants/check.log 2>&1
	@grep -q 'DONE (FAIL' $(CHECK_DIR)/selftest/invariants/check.log \
	    && echo "self-test: failed as it should (select_state_idle)" \
	    || { tail -n 5 $(CHECK_DIR)/selftest/invariants/check.log; echo "self-test: the proof did not fail"; exit 1; }
	sed 's/ENA || SE || open_anyway/(ENA || SE) \&\& open_anyway/' tests/formal/kit_cells.v \
	    > $(CHECK_DIR)/selftest/invariants/kit_cells.v
	sed 's#tests/formal/kit_cells.v#$(CHECK_DIR)/selftest/invariants/kit_cells.v#' tests/formal/wpq_line_store.sby \
	    > $(CHECK_DIR)/selftest/invariants/wpq_line_store.sby
	-sby -f -d $(CHECK_DIR)/selftest/invariants/wpq_line_store $(CHECK_DIR)/selftest/invariants/wpq_line_store.sby \
	    > $(CHECK_DIR)/selftest/invariants/line_store.log 2>&1
	@grep -q 'DONE (FAIL' $(CHECK_DIR)/selftest/invariants/line_store.log \
	    && grep -q 'failed assertion .*word_in_order' $(CHECK_DIR)/selftest/invariants/line_store.log \
	    && echo "self-test: failed as it should (word_in_order)" \
	    || { tail -n 5 $(CHECK_DIR)/selftest/invariants/line_store.log; echo "self-test: the proof did not fail"; exit 1; }
	sed 's/\.test_enable (scan_en)/.test_enable (!scan_en)/' rtl/wpq_channel.sv \
	    > $(CHECK_DIR)/selftest/invariants/wpq_channel.sv
	sed 's#^rtl/wpq_channel.sv#$(CHECK_DIR)/selftest/invariants/wpq_channel.sv#' tests/formal/wpq_channel.sby \
	    > $(CHECK_DIR)/selftest/invariants/wpq_channel.sby
	-sby -f -d $(CHECK_DIR)/selftest/invariants/wpq_channel $(CHECK_DIR)/selftest/invariants/wpq_channel.sby \
	    > $(CHECK_DIR)/selftest/invariants/channel.log 2>&1
	@grep -q 'DONE (FAIL' $(CHECK_DIR)/selftest/invariants/channel.log \
	    && grep -q 'failed assertion .*load_when_valid .* step [0-9]' $(CHECK_DIR)/selftest/invariants/channel.log \
	    && echo "self-test: failed as it should (load_when_valid, base case)" \
	    || { tail -n 5 $(CHECK_DIR)/selftest/invariants/channel.log; echo "self-test: the proof did not fail"; exit 1; }
	mkdir -p $(CHECK_DIR)/selftest/invariants/issue_reads_port_rtl
	sed 's/\.drain_data         (drain_data_pin),/.drain_data         (drain_data),/' rtl/wpq_channel.sv \
	    > $(CHECK_DIR)/selftest/invariants/issue_reads_port_rtl/wpq_channel.sv
	sed 's#^rtl/wpq_channel.sv#$(CHECK_DIR)/selftest/invariants/issue_reads_port_rtl/wpq_channel.sv#' tests/formal/wpq_channel.sby \
	    > $(CHECK_DIR)/selftest/invariants/issue_reads_port.sby
	-sby -f -d $(CHECK_DIR)/selftest/invariants/issue_reads_port $(CHECK_DIR)/selftest/invariants/issue_reads_port.sby \
	    > $(CHECK_DIR)/selftest/invariants/issue_reads_port.log 2>&1
	@! grep -q 'DONE (PASS' $(CHECK_DIR)/selftest/invariants/issue_reads_port.log \
	    && grep -q 'Assertion failed: selection contains 2 elements' $(CHECK_DIR)/selftest/invariants/issue_reads_port.log \
	    && echo "self-test: failed as it should (second reader of drain_data)" \
	    || { tail -n 5 $(CHECK_DIR)/selftest/invariants/issue_reads_port.log; echo "self-test: the guard did not fail"; exit 1; }

# ============================================================================
# Groups
# ============================================================================

.PHONY: own-checks own-selftests FORCE
FORCE:

own-checks: $(foreach level,$(CHECK_LEVELS),reset-x-$(level) scan-shift-$(level) slvt-share-$(level) \
            hold-buffers-$(level) insertion-delay-$(level)) macro-landings-wpq_channel flat-timing partition-ir \
            invariants

own-selftests: reset-x-selftest scan-shift-selftest slvt-share-selftest hold-buffers-selftest \
               insertion-delay-selftest macro-landings-selftest flat-timing-selftest \
               handoff-selftests partition-ir-selftest invariants-selftest

# ============================================================================
# wpq_top.mk : top level stages, synthesis to GDS
# ============================================================================

TOP_DIR            ?= build/wpq_top
TOP_FLOW           := flow/wpq_top
TOP_SDC            := constraints/wpq_top.func.sdc constraints/wpq_top.shift.sdc
TOP_SETUP          := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/scan.tcl flow/common/stage.tcl \
                      $(LAYOUT_OPTIONS)
TOP_NETLIST        := $(TOP_DIR)/synth/wpq_top.v
TOP_MACROS         := fakeram_256x128
TOP_THREADS        ?= 4
TOP_FINAL          := $(foreach s,odb def v spef,$(TOP_DIR)/final/wpq_top.$(s)) \
                      $(foreach c,$(extraction_names),$(TOP_DIR)/final/wpq_top_$(c).spef)

# Abstract of the hardened partition, as the channel flow writes it. Synthesis
# takes its Liberty view where it exists already; the layout stages need both.
PARTITION_VIEWS    ?= build/wpq_channel/views
PARTITION_LEF      := $(PARTITION_VIEWS)/wpq_channel.lef
PARTITION_LIB_SLOW := $(PARTITION_VIEWS)/wpq_channel_SS.lib
PARTITION_LIB_FAST := $(PARTITION_VIEWS)/wpq_channel_FF.lib
PARTITION_GDS      ?= build/wpq_channel/final/wpq_channel.gds
PARTITION_SCAN_LAG ?= build/wpq_channel/final/scan_clock_lag.txt
PARTITION_CLOCK_SINKS ?= build/wpq_channel/final/core_clk_sinks.txt

# Fast corner of the cells, SRAMs and partition, for the stages that time both
TOP_FAST_LIBS       = $(FAST_LIB_FILES) $(foreach m,$(TOP_MACROS),$(KIT_LIB_DIR)/$(m).lib) $(PARTITION_LIB_FAST)

$(TOP_DIR)/%: export DESIGN_NAME     = wpq_top
$(TOP_DIR)/%: export RESULTS_DIR     = $(TOP_DIR)
$(TOP_DIR)/%: export NETLIST         = $(TOP_NETLIST)
$(TOP_DIR)/%: export SDC_FILE        = constraints/wpq_top.func.sdc
$(TOP_DIR)/%: export PLATFORM_DIR   := $(PLATFORM_DIR)
$(TOP_DIR)/%: export TECH_LEF       := $(TECH_LEF)
$(TOP_DIR)/%: export SC_LEF         := $(SC_LEF)
$(TOP_DIR)/%: export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PARTITION_LEF)
$(TOP_DIR)/%: export LIB_FILES       = $(SLOW_LIB_FILES) $(foreach m,$(TOP_MACROS),$(KIT_LIB_DIR)/$(m).lib) \
                                       $(PARTITION_LIB_SLOW)
$(TOP_DIR)/%: export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(TOP_DIR)/%: export MODE_SDC        = func constraints/wpq_top.func.sdc shift constraints/wpq_top.shift.sdc
$(TOP_DIR)/%: export EXTRACTION_RULES   := $(EXTRACTION_RULES)
$(TOP_DIR)/%: export EXTRACTION_CORNERS := $(EXTRACTION_CORNERS)
$(TOP_DIR)/%: THREADS                = $(TOP_THREADS)

.PHONY: wpq_top-synth wpq_top-floorplan wpq_top-pdn wpq_top-place wpq_top-cts wpq_top-hold \
        wpq_top-groute wpq_top-route wpq_top-final wpq_top-gds
wpq_top-synth:     $(TOP_NETLIST)
wpq_top-floorplan: $(TOP_DIR)/floorplan/wpq_top.odb
wpq_top-pdn:       $(TOP_DIR)/pdn/wpq_top.odb
wpq_top-place:     $(TOP_DIR)/place/wpq_top.odb $(TOP_DIR)/place/wpq_top.png
wpq_top-cts:       $(TOP_DIR)/cts/wpq_top.odb
wpq_top-hold:      $(TOP_DIR)/hold/wpq_top.odb
wpq_top-groute:    $(TOP_DIR)/groute/wpq_top.odb
wpq_top-route:     $(TOP_DIR)/route/wpq_top.odb
wpq_top-final:     $(TOP_FINAL) $(TOP_DIR)/final/wpq_top.png
wpq_top-gds:       $(TOP_DIR)/final/wpq_top.gds

# ============================================================================
# Stages
# ============================================================================

$(TOP_DIR)/keys/floorplan.key: $(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_LIB_SLOW) FORCE
	$(call content_key,$(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(TOP_SDC) $(TOP_SETUP) \
	    $(TOP_FLOW)/floorplan.tcl,$(KIT_VT))

$(TOP_DIR)/floorplan/wpq_top.odb $(TOP_DIR)/floorplan/wpq_top.def &: $(TOP_DIR)/keys/floorplan.key
	@mkdir -p $(@D)
	$(call layout_step,$(TOP_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

$(TOP_DIR)/keys/pdn.key: $(TOP_DIR)/floorplan/wpq_top.odb FORCE
	$(call content_key,$< $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl,$(KIT_VT))

$(TOP_DIR)/pdn/wpq_top.odb $(TOP_DIR)/pdn/power_sources.toml &: $(TOP_DIR)/keys/pdn.key
	@mkdir -p $(@D)
	$(call layout_step,$(TOP_FLOW)/pdn.tcl,$(@D)/pdn.log)

$(TOP_DIR)/keys/place.key: $(TOP_DIR)/pdn/wpq_top.odb FORCE
	$(call content_key,$< $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/place.tcl $(LAYOUT_HOOK),$(KIT_VT))

$(TOP_DIR)/place/wpq_top.odb $(TOP_DIR)/place/wpq_top.def &: $(TOP_DIR)/keys/place.key
	@mkdir -p $(@D)
	$(call layout_step,$(TOP_FLOW)/place.tcl,$(@D)/place.log)

$(TOP_DIR)/keys/cts.key: $(TOP_DIR)/place/wpq_top.odb $(PARTITION_CLOCK_SINKS) FORCE
	$(call content_key,$< $(PARTITION_CLOCK_SINKS) $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/cts.tcl,$(KIT_VT))

$(TOP_DIR)/cts/wpq_top.odb $(TOP_DIR)/cts/wpq_top.def &: $(TOP_DIR)/keys/cts.key
	@mkdir -p $(@D)
	PARTITION_CLOCK_SINKS=$(PARTITION_CLOCK_SINKS) $(call layout_step,$(TOP_FLOW)/cts.tcl,$(@D)/cts.log)

$(TOP_DIR)/keys/hold.key: $(TOP_DIR)/cts/wpq_top.odb $(PARTITION_LIB_FAST) $(PARTITION_SCAN_LAG) FORCE
	$(call content_key,$< $(PARTITION_LIB_FAST) $(PARTITION_SCAN_LAG) $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/hold.tcl,$(KIT_VT))

$(TOP_DIR)/hold/wpq_top.odb $(TOP_DIR)/hold/wpq_top.def &: $(TOP_DIR)/keys/hold.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(TOP_FAST_LIBS)' PARTITION_SCAN_LAG=$(PARTITION_SCAN_LAG) \
	    $(call layout_step,$(TOP_FLOW)/hold.tcl,$(@D)/hold.log)

$(TOP_DIR)/keys/groute.key: $(TOP_DIR)/hold/wpq_top.odb FORCE
	$(call content_key,$< $(PARTITION_LIB_FAST) $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/groute.tcl,$(KIT_VT))

$(TOP_DIR)/groute/wpq_top.odb $(TOP_DIR)/groute/wpq_top.def &: $(TOP_DIR)/keys/groute.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(TOP_FAST_LIBS)' $(call layout_step,$(TOP_FLOW)/groute.tcl,$(@D)/groute.log)

$(TOP_DIR)/keys/route.key: $(TOP_DIR)/groute/wpq_top.odb $(PARTITION_CLOCK_SINKS) FORCE
	$(call content_key,$< $(PARTITION_LIB_FAST) $(PARTITION_CLOCK_SINKS) $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/route.tcl,$(KIT_VT))

$(TOP_DIR)/route/wpq_top.odb $(TOP_DIR)/route/wpq_top.def &: $(TOP_DIR)/keys/route.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(TOP_FAST_LIBS)' PARTITION_CLOCK_SINKS=$(PARTITION_CLOCK_SINKS) \
	    $(call layout_step,$(TOP_FLOW)/route.tcl,$(@D)/route.log)

$(TOP_DIR)/keys/final.key: $(TOP_DIR)/route/wpq_top.odb FORCE
	$(call content_key,$< $(PARTITION_LIB_FAST) $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/final.tcl,$(KIT_VT) $(EXTRACTION_CORNERS))

$(TOP_FINAL) &: $(TOP_DIR)/keys/final.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(TOP_FAST_LIBS)' $(call layout_step,$(TOP_FLOW)/final.tcl,$(@D)/final.log)

# ============================================================================
# GDS
# ============================================================================

# The kit's cell layouts and the partition's own GDS replace the abstracts
# that the DEF was read with. The SRAMs ship no layout and stay black boxes.
TOP_GDS_CELLS := $(foreach vt,$(KIT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call kit_tag,$(vt))_220121a.gds)

$(TOP_DIR)/keys/gds.key: $(TOP_DIR)/final/wpq_top.def $(PARTITION_GDS) FORCE
	$(call content_key,$< $(PARTITION_GDS) $(PARTITION_LEF) $(TOP_FLOW)/gds.py,$(TOP_GDS_CELLS))

$(TOP_DIR)/final/wpq_top.gds: $(TOP_DIR)/keys/gds.key
	GDS_DEF=$(TOP_DIR)/final/wpq_top.def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS='$(TECH_LEF) $(SC_LEF) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PARTITION_LEF)' \
	GDS_CELLS='$(TOP_GDS_CELLS)' GDS_BLOCKS='$(PARTITION_GDS)' \
	    klayout -zz -r $(TOP_FLOW)/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# ============================================================================
# Views
# ============================================================================

# Each corner's view is written in a session of its own with only that
# corner's Liberty loaded, or every view would take the slow clock-to-output.
# The abstract comes with the slow view. The constraints are the functional
# ones without their driving cell, copied beside the file that they source.
TOP_VIEWS          := $(TOP_DIR)/views/wpq_top.lef $(foreach c,SS TT FF,$(TOP_DIR)/views/wpq_top_$(c).lib)
TOP_VIEW_SDC       := $(TOP_DIR)/views/constraints/wpq_top.func.sdc
TOP_VIEW_INPUTS     = $(TOP_DIR)/final/wpq_top.odb \
                      $(foreach c,SS TT FF,$(TOP_DIR)/final/wpq_top_$(c).spef $(PARTITION_VIEWS)/wpq_channel_$(c).lib)

# One corner's cell, SRAM and partition Liberty; the SRAMs have a typical view only
top_view_libs       = $(call kit_libs,$(1)) $(foreach m,$(TOP_MACROS),$(KIT_LIB_DIR)/$(m).lib) \
                      $(PARTITION_VIEWS)/wpq_channel_$(1).lib

.PHONY: wpq_top-views
wpq_top-views: $(TOP_VIEWS)

$(TOP_DIR)/keys/views.key: $(TOP_VIEW_INPUTS) FORCE
	$(call content_key,$(TOP_VIEW_INPUTS) constraints/wpq_top.func.sdc constraints/wpq_top.common.sdc \
	    $(TOP_SETUP) $(TOP_FLOW)/views.tcl,$(KIT_VT))

$(TOP_VIEW_SDC): $(TOP_DIR)/keys/views.key
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/wpq_top.func.sdc > $@
	cp constraints/wpq_top.common.sdc $(@D)/

$(TOP_DIR)/views/wpq_top.lef $(TOP_DIR)/views/wpq_top_SS.lib &: $(TOP_VIEW_SDC)
	env -u FAST_LIB_FILES LIB_FILES='$(call top_view_libs,SS)' VIEW_CORNER=SS VIEW_SDC=$(TOP_VIEW_SDC) \
	    $(call layout_step,$(TOP_FLOW)/views.tcl,$(@D)/views_SS.log)

$(TOP_DIR)/views/wpq_top_%.lib: $(TOP_VIEW_SDC)
	env -u FAST_LIB_FILES LIB_FILES='$(call top_view_libs,$*)' VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) \
	    $(call layout_step,$(TOP_FLOW)/views.tcl,$(@D)/views_$*.log)

# Each mode's constraints as the timer resolves them on the final layout at
# the slow corner, driving cell included, for the hand-off
TOP_CONSTRAINTS_INPUTS = $(TOP_DIR)/final/wpq_top.odb $(TOP_DIR)/final/wpq_top_SS.spef $(PARTITION_LIB_SLOW)

$(TOP_DIR)/keys/constraints.key: $(TOP_CONSTRAINTS_INPUTS) FORCE
	$(call content_key,$(TOP_CONSTRAINTS_INPUTS) $(TOP_SDC) constraints/wpq_top.common.sdc \
	    flow/common/stage.tcl flow/common/constraints.tcl,$(KIT_VT))

$(TOP_DIR)/views/wpq_top.%.sdc: $(TOP_DIR)/keys/constraints.key
	@mkdir -p $(@D)
	env -u FAST_LIB_FILES LIB_FILES='$(call top_view_libs,SS)' CONSTRAINTS_SDC=constraints/wpq_top.$*.sdc \
	    CONSTRAINTS_SPEF=$(TOP_DIR)/final/wpq_top_SS.spef CONSTRAINTS_OUT=$@ \
	    $(call layout_step,flow/common/constraints.tcl,$(@D)/constraints_$*.log)

# ============================================================================
# Pictures
# ============================================================================

# Drawn by OpenROAD from the DEF, without a display, with the supply nets and
# pin markers left out so that cells and signal wires show
$(TOP_DIR)/%.png: $(TOP_DIR)/%.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(@D)/picture.log 2>&1

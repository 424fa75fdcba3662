# ============================================================================
# wpq_top.mk : top level stages, synthesis to clock trees
# ============================================================================

TOP_DIR            := build/wpq_top
TOP_FLOW           := flow/wpq_top
TOP_SDC            := constraints/wpq_top.func.sdc constraints/wpq_top.shift.sdc
TOP_SETUP          := $(TOP_FLOW)/setup.tcl flow/common/stage.tcl
TOP_NETLIST        := $(TOP_DIR)/synth/wpq_top.v
TOP_MACROS         := fakeram_256x128
TOP_THREADS        ?= 4

# Abstract of the hardened partition, as the channel flow writes it. Synthesis
# takes its Liberty view where it exists already; the layout stages need both.
PARTITION_VIEWS    ?= build/wpq_channel/views
PARTITION_LEF      := $(PARTITION_VIEWS)/wpq_channel.lef
PARTITION_LIB_SLOW := $(PARTITION_VIEWS)/wpq_channel_SS.lib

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
$(TOP_DIR)/%: THREADS                = $(TOP_THREADS)

.PHONY: wpq_top-synth wpq_top-floorplan wpq_top-pdn wpq_top-place wpq_top-cts
wpq_top-synth:     $(TOP_NETLIST)
wpq_top-floorplan: $(TOP_DIR)/floorplan/wpq_top.odb
wpq_top-pdn:       $(TOP_DIR)/pdn/wpq_top.odb
wpq_top-place:     $(TOP_DIR)/place/wpq_top.odb $(TOP_DIR)/place/wpq_top.png
wpq_top-cts:       $(TOP_DIR)/cts/wpq_top.odb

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
	$(call content_key,$< $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/place.tcl,$(KIT_VT))

$(TOP_DIR)/place/wpq_top.odb $(TOP_DIR)/place/wpq_top.def &: $(TOP_DIR)/keys/place.key
	@mkdir -p $(@D)
	$(call layout_step,$(TOP_FLOW)/place.tcl,$(@D)/place.log)

$(TOP_DIR)/keys/cts.key: $(TOP_DIR)/place/wpq_top.odb FORCE
	$(call content_key,$< $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/cts.tcl,$(KIT_VT))

$(TOP_DIR)/cts/wpq_top.odb $(TOP_DIR)/cts/wpq_top.def &: $(TOP_DIR)/keys/cts.key
	@mkdir -p $(@D)
	$(call layout_step,$(TOP_FLOW)/cts.tcl,$(@D)/cts.log)

# ============================================================================
# Pictures
# ============================================================================

# Drawn by OpenROAD from the DEF, without a display
$(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    openroad -no_init -no_splash -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1

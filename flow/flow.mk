# ============================================================================
# flow.mk : channel partition stages, synthesis to GDS and views
# ============================================================================

# ============================================================================
# Kit
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
KIT_VT          ?= LVT RVT

kit_tag          = $(subst VT,,$(1))
kit_libs         = $(call kit_vt_libs,$(1),$(KIT_VT))
kit_vt_libs      = $(foreach vt,$(2), \
                     $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                     $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF          := $(foreach vt,$(KIT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call kit_tag,$(vt))_1x_220121a.lef)
SLOW_LIB_FILES  := $(call kit_libs,SS)
FAST_LIB_FILES  := $(call kit_libs,FF)

# Extraction corners, each with the number of its model in the rules file.
# The kit's rules hold a single model, so every corner takes model 0 and the
# corners' parasitics are the same.
EXTRACTION_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACTION_CORNERS := SS:0 TT:0 FF:0
extraction_names    = $(foreach corner,$(EXTRACTION_CORNERS),$(firstword $(subst :, ,$(corner))))

# Cells kept out of synthesis and repair: the weakest sizes, scan flops and
# clock gates (placed by hand or swapped in), and DFFHQx4, which has no scan twin.
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Layout may size the scan flops that it swapped in
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE_CELLS))

# The partition's clock tree cells are swapped to the super-low threshold
# voltage once the tree is built (flow/wpq_channel/cts.tcl), so its layout
# reads that voltage's views too, and bars its cells from every other use.
CHANNEL_CLOCK_VT    := SLVT
CHANNEL_LAYOUT_VT   := $(KIT_VT) $(CHANNEL_CLOCK_VT)
CHANNEL_SC_LEF      := $(SC_LEF) $(foreach vt,$(CHANNEL_CLOCK_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call kit_tag,$(vt))_1x_220121a.lef)
CHANNEL_DONT_USE    := $(LAYOUT_DONT_USE) $(foreach vt,$(CHANNEL_CLOCK_VT),*_ASAP7_75t_$(call kit_tag,$(vt)))

# ============================================================================
# Content keys
# ============================================================================

# A stage's key is rewritten only when the content of its inputs or its
# settings change, so a stage is redone for new content, never for a date.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "key changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# wpq_channel
# ============================================================================

CHANNEL_DIR     := build/wpq_channel
CHANNEL_FLOW    := flow/wpq_channel
CHANNEL_SDC     := constraints/wpq_channel.func.sdc constraints/wpq_channel.shift.sdc \
                   constraints/wpq_channel.common.sdc
CHANNEL_SETUP   := $(CHANNEL_FLOW)/setup.tcl flow/common/stage.tcl $(LAYOUT_OPTIONS)
CHANNEL_NETLIST := $(CHANNEL_DIR)/synth/wpq_channel.v
CHANNEL_MACROS  := fakeregfile_64x64
CHANNEL_LAYOUT  := $(CHANNEL_DIR)/%.odb $(CHANNEL_DIR)/%.def $(CHANNEL_DIR)/%.png \
                   $(CHANNEL_DIR)/views/%.lib $(CHANNEL_DIR)/views/%.lef $(CHANNEL_DIR)/%/checks.txt \
                   $(CHANNEL_DIR)/final/% $(CHANNEL_DIR)/views/%.sdc
CHANNEL_VIEWS   := $(CHANNEL_DIR)/views/wpq_channel.lef \
                   $(foreach c,SS TT FF,$(CHANNEL_DIR)/views/wpq_channel_$(c).lib)

# One corner's cell and macro Liberty; the macros have a typical view only
channel_view_libs = $(call kit_vt_libs,$(1),$(CHANNEL_LAYOUT_VT)) $(foreach m,$(CHANNEL_MACROS),$(KIT_LIB_DIR)/$(m).lib)

# Stage whose database the views are written from
CHANNEL_VIEW_STAGE ?= final

$(CHANNEL_LAYOUT): export DESIGN_NAME     = wpq_channel
$(CHANNEL_LAYOUT): export RESULTS_DIR     = $(CHANNEL_DIR)
$(CHANNEL_LAYOUT): export NETLIST         = $(CHANNEL_NETLIST)
$(CHANNEL_LAYOUT): export SDC_FILE        = constraints/wpq_channel.func.sdc
$(CHANNEL_LAYOUT): export PLATFORM_DIR   := $(PLATFORM_DIR)
$(CHANNEL_LAYOUT): export TECH_LEF       := $(TECH_LEF)
$(CHANNEL_LAYOUT): export SC_LEF         := $(CHANNEL_SC_LEF)
$(CHANNEL_LAYOUT): export ADDITIONAL_LEFS = $(foreach m,$(CHANNEL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
$(CHANNEL_LAYOUT): export LIB_FILES       = $(call channel_view_libs,SS)
$(CHANNEL_LAYOUT): export DONT_USE_CELLS := $(CHANNEL_DONT_USE)
$(CHANNEL_LAYOUT): export MODE_SDC        = func constraints/wpq_channel.func.sdc \
                                            shift constraints/wpq_channel.shift.sdc
$(CHANNEL_LAYOUT): export EXTRACTION_RULES   := $(EXTRACTION_RULES)
$(CHANNEL_LAYOUT): export EXTRACTION_CORNERS := $(EXTRACTION_CORNERS)

# Pinned, also where a top target asks for the views, so that runs repeat
$(CHANNEL_LAYOUT): THREADS               := 8

.PHONY: wpq_channel-synth wpq_channel-floorplan wpq_channel-pdn wpq_channel-place wpq_channel-cts \
        wpq_channel-hold wpq_channel-groute \
        wpq_channel-route wpq_channel-final wpq_channel-views
wpq_channel-synth:     $(CHANNEL_NETLIST)
wpq_channel-floorplan: $(CHANNEL_DIR)/floorplan/wpq_channel.odb
wpq_channel-pdn:       $(CHANNEL_DIR)/pdn/wpq_channel.odb
wpq_channel-place:     $(CHANNEL_DIR)/place/wpq_channel.odb $(CHANNEL_DIR)/place/wpq_channel.png \
                       $(CHANNEL_DIR)/place/checks.txt
wpq_channel-cts:       $(CHANNEL_DIR)/cts/wpq_channel.odb
wpq_channel-hold:      $(CHANNEL_DIR)/hold/wpq_channel.odb
wpq_channel-groute:    $(CHANNEL_DIR)/groute/wpq_channel.odb
wpq_channel-route:     $(CHANNEL_DIR)/route/wpq_channel.odb
wpq_channel-final:     $(CHANNEL_DIR)/final/wpq_channel.odb $(CHANNEL_DIR)/final/wpq_channel.gds \
                       $(CHANNEL_DIR)/final/checks.txt
wpq_channel-views:     $(CHANNEL_VIEWS)

# ============================================================================
# wpq_channel stages
# ============================================================================

$(CHANNEL_DIR)/keys/floorplan.key: $(CHANNEL_NETLIST) FORCE
	$(call content_key,$(CHANNEL_NETLIST) $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/floorplan.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE))

$(CHANNEL_DIR)/floorplan/wpq_channel.odb: $(CHANNEL_DIR)/keys/floorplan.key
	@mkdir -p $(@D)
	$(call layout_step,$(CHANNEL_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

$(CHANNEL_DIR)/keys/pdn.key: $(CHANNEL_DIR)/floorplan/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/pdn.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE))

$(CHANNEL_DIR)/pdn/wpq_channel.odb: $(CHANNEL_DIR)/keys/pdn.key
	@mkdir -p $(@D)
	$(call layout_step,$(CHANNEL_FLOW)/pdn.tcl,$(@D)/pdn.log)

$(CHANNEL_DIR)/keys/place.key: $(CHANNEL_DIR)/pdn/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/place.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE))

$(CHANNEL_DIR)/place/wpq_channel.odb $(CHANNEL_DIR)/place/wpq_channel.def &: $(CHANNEL_DIR)/keys/place.key
	@mkdir -p $(@D)
	$(call layout_step,$(CHANNEL_FLOW)/place.tcl,$(@D)/place.log)

$(CHANNEL_DIR)/keys/cts.key: $(CHANNEL_DIR)/place/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/cts.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE))

$(CHANNEL_DIR)/cts/wpq_channel.odb $(CHANNEL_DIR)/cts/wpq_channel.def &: $(CHANNEL_DIR)/keys/cts.key
	@mkdir -p $(@D)
	$(call layout_step,$(CHANNEL_FLOW)/cts.tcl,$(@D)/cts.log)

# Hold is repaired with both corners loaded
$(CHANNEL_DIR)/keys/hold.key: $(CHANNEL_DIR)/cts/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/hold.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE))

$(CHANNEL_DIR)/hold/wpq_channel.odb $(CHANNEL_DIR)/hold/wpq_channel.def &: $(CHANNEL_DIR)/keys/hold.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(call channel_view_libs,FF)' $(call layout_step,$(CHANNEL_FLOW)/hold.tcl,$(@D)/hold.log)

$(CHANNEL_DIR)/keys/groute.key: $(CHANNEL_DIR)/hold/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/groute.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE))

$(CHANNEL_DIR)/groute/wpq_channel.odb $(CHANNEL_DIR)/groute/wpq_channel.def &: $(CHANNEL_DIR)/keys/groute.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(call channel_view_libs,FF)' $(call layout_step,$(CHANNEL_FLOW)/groute.tcl,$(@D)/groute.log)

$(CHANNEL_DIR)/keys/route.key: $(CHANNEL_DIR)/groute/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/route.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE))

$(CHANNEL_DIR)/route/wpq_channel.odb $(CHANNEL_DIR)/route/wpq_channel.def &: $(CHANNEL_DIR)/keys/route.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(call channel_view_libs,FF)' $(call layout_step,$(CHANNEL_FLOW)/route.tcl,$(@D)/route.log)

CHANNEL_FINAL   := $(foreach s,odb def v spef,$(CHANNEL_DIR)/final/wpq_channel.$(s)) \
                   $(foreach c,$(extraction_names),$(CHANNEL_DIR)/final/wpq_channel_$(c).spef) \
                   $(CHANNEL_DIR)/final/scan_clock_lag.txt $(CHANNEL_DIR)/final/core_clk_sinks.txt

$(CHANNEL_DIR)/keys/final.key: $(CHANNEL_DIR)/route/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/final.tcl,$(CHANNEL_LAYOUT_VT) $(CHANNEL_DONT_USE) $(EXTRACTION_CORNERS))

$(CHANNEL_FINAL) &: $(CHANNEL_DIR)/keys/final.key
	@mkdir -p $(@D)
	FAST_LIB_FILES='$(call channel_view_libs,FF)' $(call layout_step,$(CHANNEL_FLOW)/final.tcl,$(@D)/final.log)

# ============================================================================
# wpq_channel gate figures
# ============================================================================

# Counts that the flow's gate reads, in both modes at both corners
.PRECIOUS: $(CHANNEL_DIR)/keys/checks_%.key

$(CHANNEL_DIR)/keys/checks_%.key: $(CHANNEL_DIR)/%/wpq_channel.odb FORCE
	$(call content_key,$< $(CHANNEL_SDC) $(CHANNEL_SETUP) $(CHANNEL_FLOW)/checks.tcl,$(CHANNEL_LAYOUT_VT))

$(CHANNEL_DIR)/%/checks.txt: $(CHANNEL_DIR)/keys/checks_%.key
	FAST_LIB_FILES='$(call channel_view_libs,FF)' CHECK_STAGE=$* \
	    $(call layout_step,$(CHANNEL_FLOW)/checks.tcl,$(@D)/checks.log)

# ============================================================================
# wpq_channel GDS
# ============================================================================

# The register file macros ship no layout and stay black boxes
CHANNEL_GDS_CELLS := $(foreach vt,$(CHANNEL_LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call kit_tag,$(vt))_220121a.gds)
CHANNEL_GDS_EMPTY := fake.*

$(CHANNEL_DIR)/keys/gds.key: $(CHANNEL_DIR)/final/wpq_channel.def FORCE
	$(call content_key,$< flow/common/gds.py,$(CHANNEL_GDS_CELLS) $(CHANNEL_GDS_EMPTY))

$(CHANNEL_DIR)/final/wpq_channel.gds: $(CHANNEL_DIR)/keys/gds.key
	GDS_DEF=$(CHANNEL_DIR)/final/wpq_channel.def GDS_OUT=$@ GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS='$(TECH_LEF) $(CHANNEL_SC_LEF) $(foreach m,$(CHANNEL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)' \
	GDS_CELLS='$(CHANNEL_GDS_CELLS)' GDS_ALLOW_EMPTY='$(CHANNEL_GDS_EMPTY)' \
	    klayout -zz -r flow/common/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# ============================================================================
# wpq_channel views
# ============================================================================

# Each corner's view is written in a session of its own with only that
# corner's Liberty loaded, or every view would take the slow clock-to-output.
# The abstract comes with the slow view.

$(CHANNEL_DIR)/keys/views.key: $(CHANNEL_DIR)/$(CHANNEL_VIEW_STAGE)/wpq_channel.odb FORCE
	$(call content_key,$< $(wildcard $(CHANNEL_DIR)/$(CHANNEL_VIEW_STAGE)/*.spef) $(CHANNEL_SDC) \
	    $(CHANNEL_SETUP) $(CHANNEL_FLOW)/views.tcl,$(CHANNEL_VIEW_STAGE) $(CHANNEL_LAYOUT_VT))

$(CHANNEL_DIR)/views/wpq_channel.lef $(CHANNEL_DIR)/views/wpq_channel_SS.lib &: $(CHANNEL_DIR)/keys/views.key
	@mkdir -p $(@D)
	LIB_FILES='$(call channel_view_libs,SS)' VIEW_STAGE=$(CHANNEL_VIEW_STAGE) VIEW_CORNER=SS \
	    $(call layout_step,$(CHANNEL_FLOW)/views.tcl,$(@D)/views_SS.log)

$(CHANNEL_DIR)/views/wpq_channel_%.lib: $(CHANNEL_DIR)/keys/views.key
	@mkdir -p $(@D)
	LIB_FILES='$(call channel_view_libs,$*)' VIEW_STAGE=$(CHANNEL_VIEW_STAGE) VIEW_CORNER=$* \
	    $(call layout_step,$(CHANNEL_FLOW)/views.tcl,$(@D)/views_$*.log)

# ============================================================================
# wpq_channel constraints for the hand-off
# ============================================================================

# Each mode's constraints as the timer resolves them on the final layout at
# the slow corner, driving cell included
CHANNEL_CONSTRAINTS_INPUTS = $(CHANNEL_DIR)/final/wpq_channel.odb $(CHANNEL_DIR)/final/wpq_channel_SS.spef

$(CHANNEL_DIR)/keys/constraints.key: $(CHANNEL_CONSTRAINTS_INPUTS) FORCE
	$(call content_key,$(CHANNEL_CONSTRAINTS_INPUTS) $(CHANNEL_SDC) flow/common/stage.tcl \
	    flow/common/constraints.tcl,$(CHANNEL_LAYOUT_VT))

$(CHANNEL_DIR)/views/wpq_channel.%.sdc: $(CHANNEL_DIR)/keys/constraints.key
	@mkdir -p $(@D)
	env -u FAST_LIB_FILES LIB_FILES='$(call channel_view_libs,SS)' CONSTRAINTS_SDC=constraints/wpq_channel.$*.sdc \
	    CONSTRAINTS_SPEF=$(CHANNEL_DIR)/final/wpq_channel_SS.spef CONSTRAINTS_OUT=$@ \
	    $(call layout_step,flow/common/constraints.tcl,$(@D)/constraints_$*.log)

# ============================================================================
# Pictures
# ============================================================================

# Drawn by OpenROAD from the DEF, without a display
$(CHANNEL_DIR)/%.png: $(CHANNEL_DIR)/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    openroad -no_init -no_splash -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1

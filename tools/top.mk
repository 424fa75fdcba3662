# ============================================================================
# top.mk : top-level synthesis with the partition as a black box
# ============================================================================

# The partition's RTL is read so that its ports are known, while its body is
# neither built nor written. gatesyn takes its timing from the partition's
# slow Liberty view where the channel flow has written one, and otherwise
# guesses the times at its pins from the period.
# Layouts of the top go to TOP_DIR, which a run may set to a folder of its own
TOP_DIR          ?= build/wpq_top
TOP_RTL          ?= $(call design_files,design.json)
TOP_SYNTH_INPUTS  = $(TOP_RTL) constraints/wpq_top.func.sdc tools/synthesis.tcl tools/top.mk \
                    $(wildcard $(PARTITION_LIB_SLOW) $(PARTITION_LEF))

$(TOP_DIR)/keys/synth.key: FORCE
	$(call content_key,$(TOP_SYNTH_INPUTS),$(KIT_VT) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(TOP_DIR)/synth/wpq_top.v: $(TOP_DIR)/keys/synth.key
	@mkdir -p $(@D)
	printf '%s\n' -blackbox wpq_channel $(TOP_RTL) > $(@D)/files.f
	printf '%s\n' $(SLOW_LIB_FILES) $(KIT_LIB_DIR)/fakeram_256x128.lib \
	    $(wildcard $(PARTITION_LIB_SLOW)) > $(@D)/liberty.f
	printf '%s\n' $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    $(wildcard $(PARTITION_LEF)) > $(@D)/lef.f
	printf '%s\n' $(DONT_USE_CELLS) > $(@D)/dont_use.f
	$(SYNTHESIS) tools/synthesis.tcl top wpq_top files $(@D)/files.f \
	    sdc constraints/wpq_top.func.sdc sdc_dir /opt/signoff \
	    liberty $(@D)/liberty.f lef $(@D)/lef.f dont_use $(@D)/dont_use.f \
	    output $@.new reports $(@D)/reports threads $(TOP_THREADS) effort $(SYNTH_EFFORT) \
	    > $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synthesis.log | tee $(@D)/cell_count.txt
	mv -f $@.new $@

# ============================================================================
# Layout settings
# ============================================================================

# The top's placement sources this file, whose settings the later stages keep
$(TOP_DIR)/%: export LAYOUT_HOOK = tools/top_hook.tcl

# ============================================================================
# tools.mk : synthesis, layout and equivalence check invocations
# ============================================================================

THREADS         ?= 8
SYNTHESIS       ?= gatesyn
LAYOUT          ?= laypnr
EQUIVALENCE     ?= eqcheck
SYNTH_EFFORT    ?= 2

# ============================================================================
# Layout
# ============================================================================

# $(call layout_step,SCRIPT,LOG): one stage script in a fresh session
layout_step = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# ============================================================================
# Synthesis
# ============================================================================

# RTL of a level, from its design description
design_files = $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

# $(call synthesis_rule,NAME,DESIGN_JSON,MACROS): flat synthesis of one
# level at the slow corner into build/NAME/synth/NAME.v, with reports and a
# cell count beside it. The macros' Liberty comes last, since the first file
# sets the units.
define synthesis_rule
$(1)_RTL ?= $$(call design_files,$(2))
$(1)_SYNTH_INPUTS = $$($(1)_RTL) constraints/$(1).func.sdc constraints/$(1).common.sdc \
                    tools/synthesis.tcl

build/$(1)/keys/synth.key: FORCE
	$$(call content_key,$$($(1)_SYNTH_INPUTS),$$(KIT_VT) $$(DONT_USE_CELLS) $$(SYNTH_EFFORT) $(3))

build/$(1)/synth/$(1).v: build/$(1)/keys/synth.key
	@mkdir -p $$(@D)
	printf '%s\n' $$($(1)_RTL) > $$(@D)/files.f
	printf '%s\n' $$(SLOW_LIB_FILES) $$(foreach m,$(3),$$(KIT_LIB_DIR)/$$(m).lib) > $$(@D)/liberty.f
	printf '%s\n' $$(TECH_LEF) $$(SC_LEF) $$(foreach m,$(3),$$(PLATFORM_DIR)/lef/$$(m).lef) > $$(@D)/lef.f
	printf '%s\n' $$(DONT_USE_CELLS) > $$(@D)/dont_use.f
	$$(SYNTHESIS) tools/synthesis.tcl top $(1) files $$(@D)/files.f \
	    sdc constraints/$(1).func.sdc sdc_dir /opt/signoff \
	    liberty $$(@D)/liberty.f lef $$(@D)/lef.f dont_use $$(@D)/dont_use.f \
	    output $$@.new reports $$(@D)/reports threads $(THREADS) effort $$(SYNTH_EFFORT) \
	    > $$(@D)/synthesis.log 2>&1 || { tail -20 $$(@D)/synthesis.log; exit 1; }
	grep -h "FLOW-040" $$(@D)/synthesis.log | tee $$(@D)/cell_count.txt
	mv -f $$@.new $$@
endef

$(eval $(call synthesis_rule,wpq_channel,designs/wpq_channel.json,fakeregfile_64x64))

# ============================================================================
# Equivalence check
# ============================================================================

# $(call equivalence_rule,NAME,MACROS,CLOCKS): the synthesized netlist of a
# level proved against its RTL, macros compared at their pins. The checker
# wants the real folder as its working folder and the inputs one level below.
define equivalence_rule
build/$(1)/equivalence/pass: build/$(1)/synth/$(1).v tools/tools.mk
	rm -rf build/$(1)/equivalence
	mkdir -p build/$(1)/equivalence/in
	$$(SYNTHESIS) ref --top $(1) $$(foreach lib,$$(SLOW_LIB_FILES) $$(foreach m,$(2),$$(KIT_LIB_DIR)/$$(m).lib),--lib $$(lib)) \
	    -o build/$(1)/equivalence/in/reference.v --findings build/$(1)/equivalence/findings.txt \
	    $$($(1)_RTL) > build/$(1)/equivalence/reference.log 2>&1
	cp build/$(1)/synth/$(1).v build/$(1)/equivalence/in/netlist.v
	cp -r build/$(1)/synth/reports/stages build/$(1)/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma)$$(space),$$(foreach lib,$$(SLOW_LIB_FILES) $$(foreach m,$(2),$$(KIT_LIB_DIR)/$$(m).lib),'$$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma)$$(space),$$(foreach c,$(3),'$$(c)'))]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	} > build/$(1)/equivalence/job.yaml
	cd $$$$(realpath build/$(1)/equivalence) && $$(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	    || { tail -20 check.log; exit 1; }
	tail -3 build/$(1)/equivalence/check.log
	touch $$@
endef

# $(call layout_equivalence_rule,NAME,MACROS,CLOCKS,SCAN_OUTPUTS): the last
# netlist of a level's layout proved against its synthesized netlist register
# by register, with scan_en held low. The synthesized netlist is proved
# against the RTL by equivalence_rule, so the two passes carry the layout back
# to the RTL; a direct proof from the RTL ran an hour without an answer. The
# scan outputs, which the layout's chains drive and synthesis ties low, are
# taken off both sides, and the physical cells off the layout's netlist.
define layout_equivalence_rule
build/$(1)/equivalence_final/pass: build/$(1)/final/$(1).v build/$(1)/equivalence/pass tools/tools.mk \
                                   tools/equivalence_netlist.py
	rm -rf build/$(1)/equivalence_final
	mkdir -p build/$(1)/equivalence_final/in
	$$(SYNTHESIS) ref --top $(1) $$(foreach lib,$$(LAYOUT_CHECK_LIBS) $$(foreach m,$(2),$$(KIT_LIB_DIR)/$$(m).lib),--lib $$(lib)) \
	    --remove-port $(4) -o build/$(1)/equivalence_final/in/reference.v \
	    build/$(1)/synth/$(1).v > build/$(1)/equivalence_final/reference.log 2>&1
	python3 tools/equivalence_netlist.py build/$(1)/final/$(1).v build/$(1)/equivalence_final/in/netlist.v $(4)
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma)$$(space),$$(foreach lib,$$(LAYOUT_CHECK_LIBS) $$(foreach m,$(2),$$(KIT_LIB_DIR)/$$(m).lib),'$$(lib)'))]"; \
	  echo "mode: strict"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma)$$(space),$$(foreach c,$(3),'$$(c)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	} > build/$(1)/equivalence_final/job.yaml
	cd $$$$(realpath build/$(1)/equivalence_final) && $$(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	    || { tail -20 check.log; exit 1; }
	tail -3 build/$(1)/equivalence_final/check.log
	touch $$@
endef

comma := ,
space := $(subst ,, )

# Both netlists hold cells of the threshold voltages that synthesis and layout use
LAYOUT_CHECK_LIBS = $(SLOW_LIB_FILES)

$(eval $(call equivalence_rule,wpq_channel,fakeregfile_64x64,core_clk mclk scan_clk))
$(eval $(call layout_equivalence_rule,wpq_channel,fakeregfile_64x64,core_clk mclk scan_clk,scan_out))

.PHONY: wpq_channel-equivalence wpq_channel-equivalence-final
wpq_channel-equivalence:       build/wpq_channel/equivalence/pass
wpq_channel-equivalence-final: build/wpq_channel/equivalence_final/pass

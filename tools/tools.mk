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

# Options of the layout tool that the stage scripts ask for by purpose
export LAYOUT_OPTIONS := tools/layout_options.tcl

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

comma := ,
space := $(subst ,, )

# Layouts of the top, as in top.mk, which is read after this file
TOP_DIR ?= build/wpq_top

# Liberty of the cells at the slow corner, the partition's clock tree cells
# included, and of the macros named
equivalence_libs = $(call kit_vt_libs,SS,$(CHANNEL_LAYOUT_VT)) $(foreach m,$(1),$(KIT_LIB_DIR)/$(m).lib)

# Words as a quoted list of a job file
job_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

# $(call equivalence_rule,NAME,FOLDER,MACROS,CLOCKS,BOXES): the synthesized
# netlist of a level proved against its RTL. Macros and the hardened modules
# of BOXES are compared at their pins alone. The checker wants the real
# folder as its working folder and the inputs one level below.
define equivalence_rule
$(2)/equivalence/job.yaml: $(2)/synth/$(1).v tools/tools.mk
	rm -rf $(2)/equivalence
	mkdir -p $(2)/equivalence/in
	$$(SYNTHESIS) ref --top $(1) $$(foreach lib,$$(call equivalence_libs,$(3)),--lib $$(lib)) \
	    $(foreach box,$(5),--blackbox $(box)) \
	    -o $(2)/equivalence/in/reference.v --findings $(2)/equivalence/findings.txt \
	    $$($(1)_RTL) > $(2)/equivalence/reference.log 2>&1
	cp $(2)/synth/$(1).v $(2)/equivalence/in/netlist.v
	cp -r $(2)/synth/reports/stages $(2)/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $$(call job_list,$$(call equivalence_libs,$(3)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call job_list,$(4))"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $$(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	} > $$@

$(2)/equivalence/pass: $(2)/equivalence/job.yaml
	rm -f $$@
	cd $$$$(realpath $(2)/equivalence) && $$(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	    || { tail -20 check.log; exit 1; }
	tail -3 $(2)/equivalence/check.log
	touch $$@
endef

# $(call layout_equivalence_rule,NAME,FOLDER,MACROS,CLOCKS,SCAN_OUTPUTS,BOX_LIBS):
# the last netlist of a level's layout proved against its synthesized netlist
# register by register, with scan_en held low. The synthesized netlist is
# proved against the RTL by equivalence_rule, so the two passes carry the
# layout back to the RTL; a direct proof from the RTL ran an hour without an
# answer. The scan outputs, which the layout's chains drive and synthesis ties
# low, are taken off both netlists, and the physical cells off the layout's.
# BOX_LIBS gives the pins of hardened blocks, whose netlist the synthesized
# one does not hold. The checker reads it from its own folder, so the job
# names its real path.
define layout_equivalence_rule
$(2)/equivalence_final/job.yaml: $(2)/final/$(1).v $(2)/synth/$(1).v tools/tools.mk tools/equivalence_netlist.py
	rm -rf $(2)/equivalence_final
	mkdir -p $(2)/equivalence_final/in
	python3 tools/equivalence_netlist.py $(2)/synth/$(1).v $(2)/equivalence_final/synthesized.v \
	    $(foreach port,$(5),'$(port)')
	$$(SYNTHESIS) ref --top $(1) $$(foreach lib,$$(call equivalence_libs,$(3)) $(6),--lib $$(lib)) \
	    -o $(2)/equivalence_final/in/reference.v \
	    $(2)/equivalence_final/synthesized.v > $(2)/equivalence_final/reference.log 2>&1
	python3 tools/equivalence_netlist.py $(2)/final/$(1).v $(2)/equivalence_final/in/netlist.v \
	    $(foreach port,$(5),'$(port)')
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $$(call job_list,$$(call equivalence_libs,$(3)) $$(realpath $(6)))"; \
	  echo "mode: strict"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call job_list,$(4))"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $$(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	} > $$@

$(2)/equivalence_final/pass: $(2)/equivalence_final/job.yaml $(2)/equivalence/pass
	rm -f $$@
	cd $$$$(realpath $(2)/equivalence_final) && $$(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	    || { tail -20 check.log; exit 1; }
	tail -3 $(2)/equivalence_final/check.log
	touch $$@
endef

# $(call equivalence_selftest_rule,FOLDER,CHECK): the job of CHECK
# (equivalence or equivalence_final) run on a copy of its inputs with the
# first AND2x2 of the netlist made an OR2x2. Only exit 1, a difference found,
# passes. It needs the job alone, not the check's verdict.
define equivalence_selftest_rule
$(1)/$(2)_selftest/pass: $(1)/$(2)/job.yaml
	rm -rf $(1)/$(2)_selftest
	mkdir -p $(1)/$(2)_selftest
	cp -r $(1)/$(2)/in $(1)/$(2)/job.yaml $(1)/$(2)_selftest/
	sed -i '0,/^ *AND2x2_ASAP7_75t_R /s/AND2x2_ASAP7_75t_R /OR2x2_ASAP7_75t_R /' $(1)/$(2)_selftest/in/netlist.v
	! cmp -s $(1)/$(2)/in/netlist.v $(1)/$(2)_selftest/in/netlist.v
	cd $$$$(realpath $(1)/$(2)_selftest) && { $$(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	    status=$$$$?; tail -1 check.log; test $$$$status -eq 1; }
	touch $$@
endef

TOP_CLOCKS  = core_clk cfg_clk scan_clk mclk0 mclk1 mclk2 mclk3
wpq_top_RTL = $(TOP_RTL)

$(eval $(call equivalence_rule,wpq_channel,build/wpq_channel,fakeregfile_64x64,core_clk mclk scan_clk))
$(eval $(call layout_equivalence_rule,wpq_channel,build/wpq_channel,fakeregfile_64x64,core_clk mclk scan_clk,scan_out))

# The partitions are hardened, so the top's checks take them as black boxes,
# from their RTL's ports against synthesis and from their slow view after
# layout
$(eval $(call equivalence_rule,wpq_top,$(TOP_DIR),fakeram_256x128,$(TOP_CLOCKS),wpq_channel))
$(eval $(call layout_equivalence_rule,wpq_top,$(TOP_DIR),fakeram_256x128,$(TOP_CLOCKS),scan_out[35:32],$$(PARTITION_LIB_SLOW)))

$(eval $(call equivalence_selftest_rule,$(TOP_DIR),equivalence))
$(eval $(call equivalence_selftest_rule,$(TOP_DIR),equivalence_final))
$(eval $(call equivalence_selftest_rule,build/wpq_channel,equivalence_final))

.PHONY: wpq_channel-equivalence wpq_channel-equivalence-final wpq_top-equivalence wpq_top-equivalence-final \
        equivalence-selftest
wpq_channel-equivalence:       build/wpq_channel/equivalence/pass
wpq_channel-equivalence-final: build/wpq_channel/equivalence_final/pass
wpq_top-equivalence:           $(TOP_DIR)/equivalence/pass
wpq_top-equivalence-final:     $(TOP_DIR)/equivalence_final/pass
equivalence-selftest:          $(TOP_DIR)/equivalence_selftest/pass $(TOP_DIR)/equivalence_final_selftest/pass

# The partition's routed netlist, which the hand-off takes, with the same change
.PHONY: wpq_channel-equivalence-final-selftest
wpq_channel-equivalence-final-selftest: build/wpq_channel/equivalence_final_selftest/pass

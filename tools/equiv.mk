# EQUIVALENCE SETTINGS
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_SYNTH_DIR := $(SYNTH_DIR)/equiv
EQUIV_LAYOUT_NETLIST ?=
EQUIV_LAYOUT_DIR ?= $(SYNTH_DIR)/equiv_layout

# JOB FILE AND RUN
# The checker refuses paths through links and inputs in its own folder, so it runs in the real path of the job
# folder with every input one level below. Only exit 0 passes.
define equiv_job
	sed -e "s|LIBERTY|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|; s|,]|]|" \
	  -e "s|BUDGET|$(EQUIV_BUDGET_S)|; s|THREADS|$(THREADS)|" $(1) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	tail -1 $(2)/equiv.log
	touch $(2)/equiv.stamp
endef

# SCAN OUTPUTS
# The RTL ties scan_out low and the layout drives it from the chains, so both sides of the layout check lose it.
WITHOUT_SCAN_OUT = perl -0pe 's/(module\s+tugela_fb\s*\()(.*?)(\);)/$$1.join(",", grep { !m{^\s*scan_out\s*$$} } split(",", $$2)).$$3/se; \
  s/\boutput\s+\[7:0\]\s+scan_out\s*;/wire [7:0] scan_out;/'

# RTL AGAINST THE SYNTHESIZED NETLIST
$(EQUIV_SYNTH_DIR)/equiv.stamp: $(SYNTH_STAMP) tools/equiv_rtl.yaml.in tools/equiv.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	cp $(SYNTH_NETLIST) $(@D)/in/netlist.v
	$(SYNTH) ref --top tugela_fb $(addprefix --lib ,$(EQUIV_LIBERTY)) -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt \
	  $$(cat $(SYNTH_DIR)/sources.f) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	$(call equiv_job,tools/equiv_rtl.yaml.in,$(@D))

equiv: $(EQUIV_SYNTH_DIR)/equiv.stamp

# SYNTHESIZED AGAINST THE LAYOUT NETLIST
# The layout flow names its netlist, with stitched chains, in EQUIV_LAYOUT_NETLIST. The job holds scan_en low.
# With the check above it ties the layout to the RTL: a direct check ran out of time on cones that layout
# buffering had renamed, while this one compares two gate netlists with the same registers.
.SECONDEXPANSION:
$(EQUIV_LAYOUT_DIR)/equiv.stamp: $$(EQUIV_LAYOUT_NETLIST) $(EQUIV_SYNTH_DIR)/equiv.stamp tools/equiv_netlist.yaml.in tools/equiv.mk
	test -n "$(EQUIV_LAYOUT_NETLIST)"
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(WITHOUT_SCAN_OUT) $(SYNTH_NETLIST) > $(@D)/in/synth.v
	$(WITHOUT_SCAN_OUT) $(EQUIV_LAYOUT_NETLIST) > $(@D)/in/netlist.v
	$(call equiv_job,tools/equiv_netlist.yaml.in,$(@D))

equiv-layout: $(EQUIV_LAYOUT_DIR)/equiv.stamp

.PHONY: equiv equiv-layout

# FINAL NETLIST AGAINST THE SYNTHESIZED NETLIST
# The netlist of the hand-off views goes through the same check in a folder of its own, so the placed
# netlist of continuous integration and the final one keep their own stamps.
EQUIV_FINAL_NETLIST ?= $(LAYOUT_DIR)/views/tugela_fb.v
EQUIV_FINAL_DIR ?= $(SYNTH_DIR)/equiv_final

equiv-final:
	$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_NETLIST=$(EQUIV_FINAL_NETLIST) EQUIV_LAYOUT_DIR=$(EQUIV_FINAL_DIR)

.PHONY: equiv-final

# SHAPE STAGE AGAINST ITS EARLIER FORM
# The segmenter's shape stage was rebuilt with the registers and next-state functions of revision
# EQUIV_SHAPE_REVISION. A direct job ran out of its 30 minutes on the shape sum, whose ninth term moves the charge
# out of the pulse's entry. The proof therefore steps through the form in EQUIV_SHAPE_MIDDLE, which sums the new
# entries and shares every other line with the new source: the revision against the middle form's netlist, the
# middle form against its own netlist and against the new source's netlist, and the new source against its
# netlist. Each job compares RTL with a netlist, as the checker needs.
EQUIV_SHAPE_REVISION ?= 449910a
EQUIV_SHAPE_RTL ?= rtl/seg_shape.sv
EQUIV_SHAPE_MIDDLE ?= tests/seg_shape_entry_sum.sv
EQUIV_SHAPE_DIR ?= $(SYNTH_DIR)/equiv_shape
EQUIV_SHAPE_BUDGET_S ?= 3600
EQUIV_SHAPE_LIBERTY := $(firstword $(EQUIV_LIBERTY))

# Called with the job's name, the golden source and the netlist's name.
define equiv_shape_job
	mkdir -p $(EQUIV_SHAPE_DIR)/$(1)/in
	cp -r $(EQUIV_SHAPE_DIR)/$(3)/netlist.v $(EQUIV_SHAPE_DIR)/$(3)/stages $(EQUIV_SHAPE_DIR)/$(1)/in/
	$(SYNTH) ref --top seg_shape --lib $(EQUIV_SHAPE_LIBERTY) -o $(EQUIV_SHAPE_DIR)/$(1)/in/golden.v \
	  --findings $(EQUIV_SHAPE_DIR)/$(1)/in/findings.txt rtl/tugela_pkg.sv $(2) > $(EQUIV_SHAPE_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_SHAPE_DIR)/$(1)/ref.log; exit 1; }
	$(call equiv_job,tools/equiv_shape.yaml.in,$(EQUIV_SHAPE_DIR)/$(1))
endef

# Called with the netlist's name and its source.
define equiv_shape_netlist
	mkdir -p $(EQUIV_SHAPE_DIR)/$(1)
	$(SYNTH) --top seg_shape --lib $(EQUIV_SHAPE_LIBERTY) --registers keep --same-polarity --threads $(THREADS) \
	  --stages $(EQUIV_SHAPE_DIR)/$(1)/stages -o $(EQUIV_SHAPE_DIR)/$(1)/netlist.v rtl/tugela_pkg.sv $(2) \
	  > $(EQUIV_SHAPE_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(EQUIV_SHAPE_DIR)/$(1)/synth.log; exit 1; }
endef

# The step job took 349 s and 1133 s in two runs on the same inputs, so these jobs get a budget of their own.
equiv-shape: EQUIV_BUDGET_S = $(EQUIV_SHAPE_BUDGET_S)
equiv-shape:
	rm -rf $(EQUIV_SHAPE_DIR) && mkdir -p $(EQUIV_SHAPE_DIR)
	git show $(EQUIV_SHAPE_REVISION):rtl/seg_shape.sv > $(EQUIV_SHAPE_DIR)/seg_shape_$(EQUIV_SHAPE_REVISION).sv
	$(call equiv_shape_netlist,middle_netlist,$(EQUIV_SHAPE_MIDDLE))
	$(call equiv_shape_netlist,source_netlist,$(EQUIV_SHAPE_RTL))
	$(call equiv_shape_job,revision,$(EQUIV_SHAPE_DIR)/seg_shape_$(EQUIV_SHAPE_REVISION).sv,middle_netlist)
	$(call equiv_shape_job,middle,$(EQUIV_SHAPE_MIDDLE),middle_netlist)
	$(call equiv_shape_job,step,$(EQUIV_SHAPE_MIDDLE),source_netlist)
	$(call equiv_shape_job,source,$(EQUIV_SHAPE_RTL),source_netlist)
	@echo "equiv-shape: $(EQUIV_SHAPE_RTL) has the registers and next-state functions of seg_shape at $(EQUIV_SHAPE_REVISION)"

.PHONY: equiv-shape

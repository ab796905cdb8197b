include tools/tools.mk
-include tools/synth.mk

# INPUTS
SYNTH_TARGET ?= synth
SYNTH_NETLIST ?= build/syn/tugela_fb.v
# The layout is built and repaired against the 135 MHz grade and signed off at both grades.
FLOW_SDC ?= constraints/tugela_fb_func_135.sdc
FLOW_SHIFT_SDC ?= constraints/tugela_fb_shift_135.sdc
LAYOUT_DIR ?= build/pnr
IMAGE_STAGE ?= 5_place
IMAGE_DEF ?= $(LAYOUT_DIR)/$(IMAGE_STAGE).def
IMAGE_SPARES ?=
IMAGE_WIDTH ?= 640
CHECK_FAULT ?=

export SYNTH_NETLIST FLOW_SDC FLOW_SHIFT_SDC LAYOUT_DIR THREADS

FLOW_COMMON = flow/config.tcl flow/checkpoint.tcl flow/libraries.tcl
FLOW_SDC_FILES = $(sort $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

.PHONY: floorplan scan_swap pdn scan_stitch place image check_floorplan clean_layout

# STAGES
# A stage runs again only when the content of its scripts or inputs changes. Its stamp holds the
# hash of those, of the constraint files' names and of the stage before, so a fresh checkout with an old build
# folder reruns nothing.
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@hash=$$( { echo '$(FLOW_SDC) $(FLOW_SHIFT_SDC)'; cat $(FLOW_COMMON) $(2) $(3); } | sha256sum | cut -d' ' -f1)-$(THREADS); \
	if [ -f $(LAYOUT_DIR)/$(1).odb ] && [ "$$(cat $(LAYOUT_DIR)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(LAYOUT_DIR)/$(1).stamp $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def; \
	  echo "$(1): running, log in $(LAYOUT_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(PNR) -exit $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || [ ! -f $(LAYOUT_DIR)/$(1).odb ]; then \
	    tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(LAYOUT_DIR)/$(1).stamp; \
	fi
endef

floorplan: $(SYNTH_TARGET)
	$(call run_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST) $(FLOW_SDC_FILES))

scan_swap: floorplan
	$(call run_stage,2_scan_swap,flow/scan_swap.tcl,$(LAYOUT_DIR)/1_floorplan.stamp $(FLOW_SDC_FILES))

pdn: scan_swap
	$(call run_stage,3_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/2_scan_swap.stamp $(FLOW_SDC_FILES))

scan_stitch: pdn
	$(call run_stage,4_scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/3_pdn.stamp flow/spares.tcl $(FLOW_SDC_FILES))

place: scan_stitch
	$(call run_stage,5_place,flow/place.tcl,$(LAYOUT_DIR)/4_scan_stitch.stamp flow/scan_enable.tcl $(FLOW_SDC_FILES) $(HOLD_REPAIR_HOOK))

# PICTURE
image: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$(LAYOUT_DIR)/layout_full.png \
	  $(VIEWER) -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1
	$(if $(IMAGE_SPARES),python3 scripts/mark_spares.py --inventory $(IMAGE_SPARES) --image $(LAYOUT_DIR)/layout_full.png \
	  --def $(IMAGE_DEF))
	convert $(LAYOUT_DIR)/layout_full.png -resize $(IMAGE_WIDTH)x -colors 64 doc/layout.png
	@ls -l doc/layout.png

# FLOORPLAN CHECK
check_floorplan: place
	CHECK_DEF=$(LAYOUT_DIR)/5_place.def CHECK_FAULT=$(CHECK_FAULT) \
	  $(VIEWER) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASS" $(LAYOUT_DIR)/check_floorplan.log

clean_layout:
	rm -rf $(LAYOUT_DIR)

include flow/backend.mk
include flow/frontend.mk
include flow/eco.mk
include scripts/signoff.mk

# CONTINUOUS INTEGRATION
# Sign-off of the sources and bench at both grades, the flow through placement with its own checks,
# equivalence of the placed netlist with the RTL, the structural checks of resets and crossing sources on it,
# and sign-off's early checks on the placed layout with each grade's constraints.
SIGNOFF ?= signoff
CI_DIR ?= build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci
ci: check_floorplan
	$(SIGNOFF) run signoff/tugela_fb.toml --only $(CI_CHECKS) --out $(CI_DIR)/function
	$(SIGNOFF) run signoff/tugela_fb_135.toml --only lock,design --out $(CI_DIR)/function_135
	python3 scripts/grade_design.py --check
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(LAYOUT_DIR)/5_place.v
	$(MAKE) reset_paths crossing_sources STRUCTURE_NETLIST=$(LAYOUT_DIR)/5_place.v CHECK_DIR=$(CI_DIR)/structure
	$(SIGNOFF) run signoff/tugela_fb.toml --early $(LAYOUT_DIR)/5_place.def --out $(CI_DIR)/early
	$(SIGNOFF) run signoff/tugela_fb_135.toml --early $(LAYOUT_DIR)/5_place.def --out $(CI_DIR)/early_135

# HAND-OFF
# GDS, abstract, Liberty at both corners, netlist, parasitics, constraints and the front-end timing model.
.PHONY: handoff
handoff: gds views frontend_model

# METAL-ONLY ECO
# The RTL change is a patch in eco/ on the committed sources. Its copy is synthesized with the project's own
# settings, and the new and changed registers are mapped onto the spare cells of the routed base.
ECO_DIR ?= build/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIR = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/syn
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/tugela_fb.v
ECO_LAYOUT_DIR = $(ECO_DIR)/pnr
ECO_STAGE = 10_metal_eco
ECO_BASE_DIR := $(LAYOUT_DIR)
ECO_BASE_STAGE ?= 9_eco
ECO_BASE_NETLIST ?= $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).v
ECO_BASE_TARGET ?= $(FINAL_TARGET)
ECO_PATCH_DIR = $(ECO_DIR)/patch

export ECO_BASE_DB = $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb
export ECO_PATCH_DIR

.PHONY: eco_source eco_synth eco_patch metal_eco eco_gds

# PATCHED SOURCES
# The copy holds the committed tree, so that a change that is not committed never reaches the ECO. Its
# design.json is written again one folder up, with paths from the project's root, for the sign-off command.
eco_source:
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco_source: no patch in eco/"; exit 1; }
	@hash=$$( { git rev-parse HEAD^{tree}; cat $(ECO_PATCHES) flow/eco_design.py; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_SOURCE_DIR)/design.json ] && [ "$$(cat $(ECO_DIR)/source.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco_source: up to date"; \
	else \
	  rm -rf $(ECO_SOURCE_DIR) $(ECO_DIR)/source.stamp && mkdir -p $(ECO_SOURCE_DIR); \
	  git archive HEAD | tar -x -C $(ECO_SOURCE_DIR) || exit 1; \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco_source: applying $$patch"; \
	    patch -p1 --batch --forward -d $(ECO_SOURCE_DIR) < $$patch > $(ECO_DIR)/source.log 2>&1 \
	      || { cat $(ECO_DIR)/source.log; exit 1; }; \
	  done; \
	  python3 flow/eco_design.py $(ECO_SOURCE_DIR)/design.json $(ECO_DIR)/design.json || exit 1; \
	  echo $$hash > $(ECO_DIR)/source.stamp; \
	fi

# PATCHED SYNTHESIS
eco_synth: eco_source
	@$(MAKE) --no-print-directory -C $(ECO_SOURCE_DIR) synth SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) THREADS=$(THREADS)

# LOGIC PATCH
# The cones of the new and changed registers, mapped onto the spare kinds and written as lists for the
# layout script. The mapping's commands stand with the other tools' in tools/.
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_GATE_KINDS := $(shell sed -n 's/^set eco_gate_kinds {\(.*\)}$$/\1/p' flow/eco_config.tcl)
ECO_REPEATER := $(shell sed -n 's/^set eco_repeater_master //p' flow/eco_config.tcl)
ECO_PATCH_INPUTS = flow/eco_cones.py flow/eco_config.tcl $(ECO_MAP_SCRIPT) $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST)

# The base is the layout's own netlist. Its spare cells and the scan outputs that the layout drives stand
# apart from the comparison.
ECO_APART ?= spare_* scan_out*

eco_patch: eco_synth $(ECO_BASE_TARGET)
	@mkdir -p $(ECO_PATCH_DIR)
	@hash=$$(cat $(ECO_PATCH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_PATCH_DIR)/patch.tcl ] && [ "$$(cat $(ECO_PATCH_DIR)/patch.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco_patch: up to date"; \
	else \
	  rm -f $(ECO_PATCH_DIR)/patch.stamp $(ECO_PATCH_DIR)/patch.tcl; \
	  python3 flow/eco_cones.py cones --liberty $(ECO_LIBERTY) --base $(ECO_BASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    $(foreach pattern,$(ECO_APART),--skip '$(pattern)') --out $(ECO_PATCH_DIR) || exit 1; \
	  $(call ECO_MAP,$(ECO_PATCH_DIR)/cones.v,$(ECO_PATCH_DIR),$(ECO_GATE_KINDS) $(ECO_REPEATER)) > $(ECO_PATCH_DIR)/map.log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/map.log; exit 1; }; \
	  python3 flow/eco_cones.py plan --liberty $(ECO_LIBERTY) --cones $(ECO_PATCH_DIR)/cones.json \
	    --mapped $(ECO_PATCH_DIR)/mapped.v --kinds "$(ECO_GATE_KINDS) $(ECO_REPEATER)" --out $(ECO_PATCH_DIR)/patch.tcl || exit 1; \
	  echo $$hash > $(ECO_PATCH_DIR)/patch.stamp; \
	fi

# ECO STAGE
# The patch on the base's final database, with the stamp of the base stage among its inputs.
metal_eco: private LAYOUT_DIR = $(ECO_LAYOUT_DIR)
metal_eco: eco_patch
	$(call run_stage,$(ECO_STAGE),flow/metal_eco.tcl,flow/eco_config.tcl $(ECO_PATCH_DIR)/patch.tcl \
	  $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).stamp $(FLOW_SDC_FILES) $(BACKEND_COMMON))

# ECO GDS
# The same merge as the base's, on the ECO's DEF.
eco_gds: metal_eco
	@hash=$$(cat flow/gds.py $(ECO_LAYOUT_DIR)/$(ECO_STAGE).stamp | sha256sum | cut -d' ' -f1)-$(ECO_STAGE); \
	if [ -f $(ECO_LAYOUT_DIR)/tugela_fb.gds ] && [ "$$(cat $(ECO_LAYOUT_DIR)/gds.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco_gds: up to date"; \
	else \
	  rm -f $(ECO_LAYOUT_DIR)/gds.stamp $(ECO_LAYOUT_DIR)/tugela_fb.gds; \
	  echo "eco_gds: running, log in $(ECO_LAYOUT_DIR)/gds.log"; \
	  if ! $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT_DIR)/$(ECO_STAGE).def -rd gds_file=$(ECO_LAYOUT_DIR)/tugela_fb.gds \
	    -rd layer_map=$(GDS_LAYER_MAP) -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds_files=$(GDS_CELLS)" \
	    > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || [ ! -f $(ECO_LAYOUT_DIR)/tugela_fb.gds ]; then \
	    tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; \
	  fi; \
	  echo $$hash > $(ECO_LAYOUT_DIR)/gds.stamp; \
	fi

# CHECKS
# The final netlist must give every register of the patched synthesis its next state, on random words, and
# the sign-off configuration must list exactly the clock moves of the stage, by instance. Either failing
# stops the ECO before its sign-off.
ECO_SIGNOFF_CONFIG ?= signoff/tugela_fb_eco.toml

eco_check: metal_eco
	python3 flow/eco_cones.py verify --liberty $(ECO_LIBERTY) --patched $(ECO_SYNTH_NETLIST) \
	  --final $(ECO_LAYOUT_DIR)/$(ECO_STAGE).v $(foreach pattern,$(filter-out spare_*,$(ECO_APART)),--skip '$(pattern)')
	@made=$$(cut -f1 $(ECO_LAYOUT_DIR)/$(ECO_STAGE).clock_moves.txt | sort | tr '\n' ' '); \
	listed=$$(sed -n 's/^except = \[\(.*\)\]$$/\1/p' $(ECO_SIGNOFF_CONFIG) | grep -o '"[^"]*"' | tr -d '"' | sort | tr '\n' ' '); \
	echo "clock moves of the stage: $$made"; \
	if [ "$$made" != "$$listed" ]; then \
	  echo "ECO CHECK FAIL: the frozen exceptions of $(ECO_SIGNOFF_CONFIG) are: $$listed"; exit 1; \
	fi; \
	echo "ECO CHECK PASS"

.PHONY: eco_check

# SIGN-OFF
# The ECO's own configuration, on the base's limits, after the check of its clock exceptions.
ECO_SIGNOFF_OUT ?= build/signoff/tugela_fb_eco

eco_signoff: eco_gds eco_check
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D eco_dir=$(ECO_DIR) -D base_dir=$(ECO_BASE_DIR) $(SIGNOFF_RUN_ARGS) \
	  --out $(ECO_SIGNOFF_OUT)

.PHONY: eco_signoff

# SYNTHESIS SETTINGS
SYNTH_DIR ?= build/syn
SYNTH_SDC ?= constraints/tugela_fb_func_135.sdc
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_GATING ?= 0
SYNTH_CASE_RTL ?=

# TEST CASE
# A test-case source takes the place of the source that defines the module of the same name.
ifneq ($(SYNTH_CASE_RTL),)
SYNTH_CASE_MODULE := $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SYNTH_CASE_RTL))
SYNTH_CASE_ORIGINAL := $(shell grep -l '^module $(SYNTH_CASE_MODULE)\b' $(SYNTH_RTL))
ifneq ($(words $(SYNTH_CASE_MODULE) $(SYNTH_CASE_ORIGINAL)),2)
$(error $(SYNTH_CASE_RTL) must define one module that exactly one source defines)
endif
SYNTH_RTL := $(patsubst $(SYNTH_CASE_ORIGINAL),$(SYNTH_CASE_RTL),$(SYNTH_RTL))
endif

SYNTH_NETLIST := $(SYNTH_DIR)/tugela_fb.v
SYNTH_STAMP := $(SYNTH_DIR)/synth.stamp

# NETLIST
# Synthesis runs again only when the content of its sources, constraints, script or settings changes. The stamp
# holds the hash of all of them, so a fresh checkout beside an old build folder reruns nothing.
SYNTH_INPUTS = $(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl design.json

$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@hash=$$( { echo 'SDC=$(SYNTH_SDC) THREADS=$(THREADS) GATING=$(SYNTH_GATING)'; cat $(SYNTH_INPUTS); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(SYNTH_NETLIST) ] && [ "$$(cat $@ 2>/dev/null)" = "$$hash" ]; then \
	  echo "synth: up to date"; \
	else \
	  rm -f $@; \
	  echo "synth: running, log in $(SYNTH_DIR)/synth.log"; \
	  $(SYNTH) tools/synth.tcl OUT=$(SYNTH_DIR) THREADS=$(THREADS) SDC=$(SYNTH_SDC) GATING=$(SYNTH_GATING) \
	    $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  grep -q '^logic [0-9]' $(SYNTH_DIR)/cell_count.txt; \
	  cat $(SYNTH_DIR)/cell_count.txt; \
	  echo $$hash > $@; \
	fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)

synth: $(SYNTH_STAMP)

.PHONY: synth FORCE
FORCE:

include tools/equiv.mk

# ECO MAPPING
# The cones of a metal-only ECO are mapped onto the spare kinds alone: ECO_MAP is called with the cone
# module, the output folder and the kinds.
ECO_MAP_SCRIPT = tools/eco_map.tcl
ECO_MAP = $(SYNTH) $(ECO_MAP_SCRIPT) OUT=$(2) THREADS=$(THREADS) LIBERTY=$(ECO_LIBERTY) "KINDS=$(3)" SOURCE=$(1)

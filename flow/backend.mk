-include tools/hooks/hooks.mk

# BACK-END INPUTS
FINAL_STAGE ?= 9_eco
FINAL_TARGET = $(if $(filter 9_eco,$(FINAL_STAGE)),eco,finish)
KLAYOUT ?= klayout
KIT_REFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
GDS_LEFS = $(PLATFORM_LEFS)/sg13g2_tech.lef $(PLATFORM_LEFS)/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(PLATFORM_LEFS)/$(master).lef) $(KIT_REFS)/sg13g2_sram/lef/$(master).lef))
GDS_CELLS = $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REFS)/sg13g2_sram/gds/$(master).gds)
BACKEND_COMMON = flow/slack_report.tcl

export CTS_TREE_HOOK ROUTE_ARGS_HOOK FINISH_CHECK_HOOK HOLD_REPAIR_HOOK

.PHONY: cts route finish eco views gds

# STAGES
cts: place
	$(call run_stage,6_cts,flow/cts.tcl,$(LAYOUT_DIR)/5_place.stamp $(FLOW_SDC_FILES) $(BACKEND_COMMON) $(CTS_TREE_HOOK) $(HOLD_REPAIR_HOOK))

route: cts
	$(call run_stage,7_route,flow/route.tcl,$(LAYOUT_DIR)/6_cts.stamp $(FLOW_SDC_FILES) $(BACKEND_COMMON) $(ROUTE_ARGS_HOOK) $(HOLD_REPAIR_HOOK))

finish: route
	$(call run_stage,8_finish,flow/finish.tcl,$(LAYOUT_DIR)/7_route.stamp $(FLOW_SDC_FILES) $(BACKEND_COMMON) $(FINISH_CHECK_HOOK))

eco: finish
	$(call run_stage,9_eco,flow/eco.tcl,$(LAYOUT_DIR)/8_finish.stamp $(FLOW_SDC_FILES) $(BACKEND_COMMON) $(HOLD_REPAIR_HOOK))

# HAND-OFF VIEWS
# OpenROAD extracts each corner from the last DEF. It then writes the constraints of each mode and grade on the
# last DEF with both corners' parasitics. The router writes the Liberty view of each corner and grade from the
# last stage, one session a corner with the grade's functional constraints as written, and the abstract and
# the netlist in the first of those sessions. The stamp follows the same content hash as the stages.
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_GRADES = 120 135
VIEWS_DIR = $(LAYOUT_DIR)/views

# The 120 MHz grade keeps the names of the earlier releases, and every other grade's views end in its number
# as its constraints do (tugela_fb_func_135.sdc, tugela_fb_slow_135.lib). Recipes loop over grade:suffix pairs.
view_suffix = $(if $(filter 120,$(1)),,_$(1))
VIEW_GRADE_SUFFIXES = $(foreach grade,$(VIEW_GRADES),$(grade):$(call view_suffix,$(grade)))
VIEW_FILES = $(VIEWS_DIR)/tugela_fb.lef $(VIEWS_DIR)/tugela_fb.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tugela_fb_$(corner).spef) \
  $(foreach grade,$(VIEW_GRADES), \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tugela_fb_$(corner)$(call view_suffix,$(grade)).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/tugela_fb_$(mode)$(call view_suffix,$(grade)).sdc))

views: $(FINAL_TARGET)
	@hash=$$( { echo '$(VIEW_GRADE_SUFFIXES)'; cat $(FLOW_COMMON) flow/corner_spef.tcl flow/views.tcl flow/mode_sdc.tcl \
	  $(FLOW_SDC_FILES) $(LAYOUT_DIR)/$(FINAL_STAGE).stamp; } | sha256sum | cut -d' ' -f1)-$(FINAL_STAGE); \
	if ls $(VIEW_FILES) > /dev/null 2>&1 && [ "$$(cat $(LAYOUT_DIR)/views.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "views: up to date"; \
	else \
	  rm -f $(LAYOUT_DIR)/views.stamp $(VIEW_FILES) $(VIEWS_DIR)/tugela_fb.sdc $(VIEWS_DIR)/tugela_fb.spef; \
	  for corner in $(VIEW_CORNERS); do \
	    echo "views: $$corner parasitics, log in $(LAYOUT_DIR)/views_$${corner}_spef.log"; \
	    if ! VIEW_CORNER=$$corner VIEW_STAGE=$(FINAL_STAGE) $(OPENROAD) -no_init -exit flow/corner_spef.tcl \
	      > $(LAYOUT_DIR)/views_$${corner}_spef.log 2>&1 || [ ! -s $(VIEWS_DIR)/tugela_fb_$$corner.spef ]; then \
	      tail -20 $(LAYOUT_DIR)/views_$${corner}_spef.log; exit 1; \
	    fi; \
	  done; \
	  for pair in $(VIEW_GRADE_SUFFIXES); do \
	    grade=$${pair%%:*}; suffix=$${pair#*:}; \
	    for mode in $(VIEW_MODES); do \
	      log=$(LAYOUT_DIR)/views_$$mode$$suffix.log; \
	      echo "views: $$mode constraints of the $$grade MHz grade, log in $$log"; \
	      if ! VIEW_MODE=$$mode VIEW_SUFFIX=$$suffix VIEW_STAGE=$(FINAL_STAGE) $(OPENROAD) -no_init -exit flow/mode_sdc.tcl \
	        > $$log 2>&1 || [ ! -f $(VIEWS_DIR)/tugela_fb_$$mode$$suffix.sdc ]; then \
	        tail -20 $$log; exit 1; \
	      fi; \
	    done; \
	    for corner in $(VIEW_CORNERS); do \
	      log=$(LAYOUT_DIR)/views_$$corner$$suffix.log; \
	      echo "views: $$corner corner of the $$grade MHz grade, log in $$log"; \
	      if ! VIEW_CORNER=$$corner VIEW_SUFFIX=$$suffix VIEW_STAGE=$(FINAL_STAGE) $(PNR) -exit flow/views.tcl > $$log 2>&1 \
	        || [ ! -f $(VIEWS_DIR)/tugela_fb_$$corner$$suffix.lib ]; then \
	        tail -20 $$log; exit 1; \
	      fi; \
	    done; \
	  done; \
	  ls $(VIEW_FILES) > /dev/null || exit 1; \
	  echo $$hash > $(LAYOUT_DIR)/views.stamp; \
	fi

# GDS
# KLayout streams the last stage's DEF with the LEF views named in full, then puts the kit's layouts of the
# standard cells and SRAMs in place of the LEF views.
gds: $(FINAL_TARGET)
	@hash=$$(cat flow/gds.py $(LAYOUT_DIR)/$(FINAL_STAGE).stamp | sha256sum | cut -d' ' -f1)-$(FINAL_STAGE); \
	if [ -f $(LAYOUT_DIR)/tugela_fb.gds ] && [ "$$(cat $(LAYOUT_DIR)/gds.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "gds: up to date"; \
	else \
	  rm -f $(LAYOUT_DIR)/gds.stamp $(LAYOUT_DIR)/tugela_fb.gds; \
	  echo "gds: running, log in $(LAYOUT_DIR)/gds.log"; \
	  if ! $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/$(FINAL_STAGE).def -rd gds_file=$(LAYOUT_DIR)/tugela_fb.gds \
	    -rd layer_map=$(GDS_LAYER_MAP) -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds_files=$(GDS_CELLS)" \
	    > $(LAYOUT_DIR)/gds.log 2>&1 || [ ! -f $(LAYOUT_DIR)/tugela_fb.gds ]; then \
	    tail -20 $(LAYOUT_DIR)/gds.log; exit 1; \
	  fi; \
	  echo $$hash > $(LAYOUT_DIR)/gds.stamp; \
	fi

# FRONT-END MODEL
# The timing model of the pulse links is measured for each grade on the last stage with the parasitics and
# the functional constraints of the hand-off views, in one session a corner, and a last session joins the
# figures of every grade and corner into the tables of doc/frontend_timing.rst. The document names the sign-off
# run in RUN_NAME, or else the commit.
FRONTEND_TABLE ?= doc/frontend_timing.rst
RUN_NAME ?=
FRONTEND_RUN = $(if $(RUN_NAME),run $(RUN_NAME),the build of commit $(shell git rev-parse --short HEAD))
FRONTEND_FILES = $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS), \
  $(VIEWS_DIR)/tugela_fb_frontend_$(corner)$(call view_suffix,$(grade)).lib))

.PHONY: frontend_model

frontend_model: views
	@hash=$$( { echo '$(FRONTEND_RUN) $(VIEW_GRADE_SUFFIXES)'; cat $(FLOW_COMMON) flow/frontend_model.tcl \
	  $(LAYOUT_DIR)/views.stamp; } | sha256sum | cut -d' ' -f1)-$(FINAL_STAGE); \
	if ls $(FRONTEND_FILES) > /dev/null 2>&1 && [ -f $(FRONTEND_TABLE) ] \
	  && [ "$$(cat $(LAYOUT_DIR)/frontend_model.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "frontend_model: up to date"; \
	else \
	  rm -f $(LAYOUT_DIR)/frontend_model.stamp; \
	  for pair in $(VIEW_GRADE_SUFFIXES); do \
	    grade=$${pair%%:*}; suffix=$${pair#*:}; \
	    for corner in $(VIEW_CORNERS); do \
	      model=$(VIEWS_DIR)/tugela_fb_frontend_$$corner$$suffix; \
	      log=$(LAYOUT_DIR)/frontend_$$corner$$suffix.log; \
	      rm -f $$model.lib $$model.rows; \
	      echo "frontend_model: $$corner corner of the $$grade MHz grade, log in $$log"; \
	      if ! FRONTEND_CORNER=$$corner FRONTEND_GRADE=$$grade FRONTEND_SUFFIX=$$suffix FRONTEND_STAGE=$(FINAL_STAGE) \
	        $(PNR) -exit flow/frontend_model.tcl > $$log 2>&1 || [ ! -f $$model.lib ]; then \
	        tail -20 $$log; exit 1; \
	      fi; \
	      grep -h -B3 -A12 "^group" $$log; \
	    done; \
	  done; \
	  if ! FRONTEND_CORNER= FRONTEND_GRADES='$(VIEW_GRADE_SUFFIXES)' FRONTEND_TABLE=$(FRONTEND_TABLE) \
	    FRONTEND_RUN='$(FRONTEND_RUN)' $(PNR) -exit flow/frontend_model.tcl > $(LAYOUT_DIR)/frontend_table.log 2>&1; then \
	    tail -20 $(LAYOUT_DIR)/frontend_table.log; exit 1; \
	  fi; \
	  echo $$hash > $(LAYOUT_DIR)/frontend_model.stamp; \
	fi

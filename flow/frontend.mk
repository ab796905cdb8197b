# FRONT-END MODEL
# The timing model of the pulse links is measured on the last stage with the parasitics of the hand-off
# views, in one session a corner, and a third session joins both corners into the table of
# doc/frontend_timing.rst. The table names the sign-off run in RUN_NAME, or else the commit.
FRONTEND_TABLE ?= doc/frontend_timing.rst
RUN_NAME ?=
FRONTEND_RUN = $(if $(RUN_NAME),run $(RUN_NAME),the build of commit $(shell git rev-parse --short HEAD))

.PHONY: frontend_model

frontend_model: views
	@hash=$$( { echo '$(FRONTEND_RUN)'; cat $(FLOW_COMMON) flow/frontend_model.tcl $(LAYOUT_DIR)/views.stamp; } \
	  | sha256sum | cut -d' ' -f1)-$(FINAL_STAGE); \
	if [ -f $(LAYOUT_DIR)/views/tugela_fb_frontend_fast.lib ] && [ -f $(FRONTEND_TABLE) ] \
	  && [ "$$(cat $(LAYOUT_DIR)/frontend_model.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "frontend_model: up to date"; \
	else \
	  rm -f $(LAYOUT_DIR)/frontend_model.stamp; \
	  for corner in slow fast; do \
	    rm -f $(LAYOUT_DIR)/views/tugela_fb_frontend_$$corner.lib $(LAYOUT_DIR)/views/tugela_fb_frontend_$$corner.rows; \
	    echo "frontend_model: $$corner corner, log in $(LAYOUT_DIR)/frontend_$$corner.log"; \
	    if ! FRONTEND_CORNER=$$corner FRONTEND_STAGE=$(FINAL_STAGE) $(PNR) -exit flow/frontend_model.tcl \
	      > $(LAYOUT_DIR)/frontend_$$corner.log 2>&1 || [ ! -f $(LAYOUT_DIR)/views/tugela_fb_frontend_$$corner.lib ]; then \
	      tail -20 $(LAYOUT_DIR)/frontend_$$corner.log; exit 1; \
	    fi; \
	  done; \
	  if ! FRONTEND_CORNER= FRONTEND_TABLE=$(FRONTEND_TABLE) FRONTEND_RUN='$(FRONTEND_RUN)' $(PNR) -exit flow/frontend_model.tcl \
	    > $(LAYOUT_DIR)/frontend_table.log 2>&1; then \
	    tail -20 $(LAYOUT_DIR)/frontend_table.log; exit 1; \
	  fi; \
	  grep -h -B3 -A12 "^group" $(LAYOUT_DIR)/frontend_slow.log $(LAYOUT_DIR)/frontend_fast.log; \
	  echo $$hash > $(LAYOUT_DIR)/frontend_model.stamp; \
	fi

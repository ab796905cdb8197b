# SIGN-OFF INPUTS
# The final layout is the one that the sign-off configuration names, and its parasitics are those that
# the sign-off run extracts.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/tugela_fb.toml
SIGNOFF_OUT ?= build/signoff/tugela_fb
SIGNOFF_RUN_ARGS ?=
CHECK_DIR ?= build/checks
OPENROAD ?= openroad
START_DEF ?= $(LAYOUT_DIR)/2_scan_swap.def
CTS_DEF ?= $(LAYOUT_DIR)/6_cts.def
FINAL_DEF ?= $(LAYOUT_DIR)/9_eco.def
FINAL_GDS ?= $(LAYOUT_DIR)/tugela_fb.gds
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(CHECK_DIR)/scan/final.v
SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
CLOCK_SDC ?= $(FLOW_SDC)
CROSSING_SDC ?= constraints/tugela_fb_func$(GRADE_SUFFIX).sdc
CROSSING_SDC_FILES ?= $(wildcard constraints/*.sdc)
CROSSING_REPORT ?= doc/crossing_report.rst
CLOCK_SLEW_SDCS ?= constraints/tugela_fb_func.sdc constraints/tugela_fb_shift.sdc constraints/tugela_fb_func_135.sdc \
  constraints/tugela_fb_shift_135.sdc
RESET_CHECK_CASE ?=

HANDOFF_CHECKS = handoff_lef handoff_liberty handoff_spef handoff_sdc
SIGNOFF_CHECKS = scan_shift reset_check random_start delay_line_check clock_report clock_slew crossing_report spare_report \
  utilization_report handoff_check path_report gating_check reset_paths crossing_sources

.PHONY: signoff signoff_command $(SIGNOFF_CHECKS) tester_window clock_cts_slow clock_cts_fast clock_final_slow clock_final_fast \
  topmetal2_check $(HANDOFF_CHECKS)

# SIGN-OFF
# Both grades' configurations on the one layout, then the project's own checks. The checks whose result
# depends on a period (crossings, worst paths, gating checks on each grade's workload power) run again for
# the 135 MHz grade, on that run's parasitics and with its constraints. Every check runs even when one before
# it fails, and the target fails if any did. With a patch in eco/, the metal-only ECO on the base then gets
# the same pass on its own layout; with none, the base alone is signed off.
GRADE_CHECKS = crossing_report path_report gating_check
GRADE_SUFFIX ?=
GRADE_135 = SIGNOFF_CONFIG=signoff/tugela_fb_135.toml SIGNOFF_OUT=build/signoff/tugela_fb_135 GRADE_SUFFIX=_135 \
  CHECK_DIR=$(CHECK_DIR)/grade_135 CROSSING_REPORT=doc/crossing_report_135.rst \
  IDLE_CONFIG=signoff/tugela_fb_135_idle.toml IDLE_POWER_OUT=build/signoff/idle_power_135

signoff:
	@failed=; \
	for target in signoff_command $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	for target in signoff_command $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(GRADE_135) || failed="$$failed 135:$$target"; \
	done; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff_eco || failed="$$failed signoff_eco"; \
	else \
	  echo "make signoff: no patch in eco/, so the base layout alone is signed off"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both grades' configurations and every own check passed"

# ECO PASS
# The ECO is signed off with its own configuration, and then gets the hand-off views and the project's checks
# on its own layout. They run in the patched copy, so that the checks on RTL take the patched sources, with
# every layout and result path given from the project's root. Its crossing report and front-end model are the
# ones that the documents keep, since the ECO is then the released layout.
ECO_CHECKS = scan_shift reset_check random_start delay_line_check clock_report clock_slew crossing_report spare_report \
  utilization_report handoff_check path_report gating_check
ECO_PASS = LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) FINAL_STAGE=$(ECO_STAGE) FINAL_TARGET= \
  FINAL_DEF=$(abspath $(ECO_LAYOUT_DIR)/$(ECO_STAGE).def) FINAL_GDS=$(abspath $(ECO_LAYOUT_DIR)/tugela_fb.gds) \
  SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) SIGNOFF_OUT=$(abspath $(ECO_SIGNOFF_OUT)) CHECK_DIR=$(abspath $(ECO_DIR)/checks) \
  SCAN_CHAINS=$(abspath $(SCAN_CHAINS)) CTS_DEF=$(abspath $(CTS_DEF)) START_DEF=$(abspath $(START_DEF)) \
  CROSSING_REPORT=$(abspath $(CROSSING_REPORT)) FRONTEND_TABLE=$(abspath $(FRONTEND_TABLE)) \
  FRONTEND_RUN='$(FRONTEND_RUN)' POWER_RUN='$(POWER_RUN)' THREADS=$(THREADS)

.PHONY: signoff_eco
signoff_eco:
	@failed=; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_signoff || failed=" eco_signoff"; \
	for target in views frontend_model $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(ECO_SOURCE_DIR) $$target $(ECO_PASS) || failed="$$failed eco:$$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO PASS FAIL:$$failed"; exit 1; fi; \
	echo "ECO PASS: the ECO's configuration and every own check on its layout passed"

signoff_command: gds views frontend_model
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout_dir=$(LAYOUT_DIR) -D synth_dir=$(SYNTH_DIR) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)

# RELEASE
# The release bars of both grades on the layout that make signoff built, each in a folder of its own, so that
# the parasitics of the sign-off runs stay for the project's checks. An ECO's configuration follows where
# eco/ holds a patch.
SIGNOFF_RELEASE_OUT ?= build/signoff/release
SIGNOFF_RELEASE_OUT_135 ?= build/signoff/release_135
ECO_RELEASE_OUT ?= build/signoff/release_eco

.PHONY: release

release:
	@failed=; \
	$(SIGNOFF) run signoff/tugela_fb.toml -D layout_dir=$(LAYOUT_DIR) -D synth_dir=$(SYNTH_DIR) --release \
	  --out $(SIGNOFF_RELEASE_OUT) || failed=" signoff/tugela_fb.toml"; \
	$(SIGNOFF) run signoff/tugela_fb_135.toml -D layout_dir=$(LAYOUT_DIR) -D synth_dir=$(SYNTH_DIR) --release \
	  --out $(SIGNOFF_RELEASE_OUT_135) || failed="$$failed signoff/tugela_fb_135.toml"; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D eco_dir=$(ECO_DIR) -D base_dir=$(LAYOUT_DIR) --release \
	    --out $(ECO_RELEASE_OUT) || failed="$$failed $(ECO_SIGNOFF_CONFIG)"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed"; exit 1; fi

# POWER
# The workload's power is the sign-off run's. The idle window is the same workload run from the end of its
# configuration load to its first pulse, analysed alone from a configuration of its own. The tables split both
# by kind, register group and clock tree of the final layout.
IDLE_CONFIG ?= signoff/tugela_fb_idle.toml
IDLE_POWER_OUT ?= build/signoff/idle_power
POWER_TABLE ?= $(CHECK_DIR)/power_tables.rst
POWER_RUN = $(if $(RUN_NAME),run $(RUN_NAME),the build of commit $(shell git rev-parse --short HEAD))

POWER_PACKAGE ?= rtl/tugela_pkg.sv

.PHONY: idle_power power_table gating_check clock_levels

idle_power:
	$(SIGNOFF) run $(IDLE_CONFIG) -D layout_dir=$(LAYOUT_DIR) -D synth_dir=$(SYNTH_DIR) --only power --out $(IDLE_POWER_OUT)

.PHONY: idle_power_135
idle_power_135:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) idle_power $(GRADE_135)

power_table:
	@mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_table.py --workload $(SIGNOFF_OUT) --idle $(IDLE_POWER_OUT) --def $(FINAL_DEF) \
	  --package $(POWER_PACKAGE) --run "$(POWER_RUN)" --out $(POWER_TABLE)

# Every gate's open fraction on the workload of the sign-off run against the bound of its group.
GATING_RUN ?= $(SIGNOFF_OUT)
GATING_TABLE ?= $(CHECK_DIR)/gating_table.rst

gating_check:
	@mkdir -p $(dir $(GATING_TABLE))
	@python3 scripts/gating_table.py --workload $(GATING_RUN) --def $(FINAL_DEF) --package $(POWER_PACKAGE) \
	  --run "$(POWER_RUN)" --out $(GATING_TABLE)

# Arrival of each clock at every level of its tree, slow corner, extracted parasitics.
clock_levels:
	@mkdir -p $(CHECK_DIR)
	@[ -s "$(SPEF_SLOW)" ] || { echo "CLOCK LEVELS FAIL: no extracted parasitics $(SPEF_SLOW)"; exit 1; }
	@CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=slow CHECK_SPEF=$(SPEF_SLOW) CHECK_SDC=$(CLOCK_SDC) \
	  $(OPENROAD) -no_init -exit scripts/clock_levels.tcl > $(CHECK_DIR)/clock_levels_slow.log 2>&1; \
	sed -n '/^clock  /,$$p' $(CHECK_DIR)/clock_levels_slow.log; \
	grep -qx 'CLOCK LEVELS DONE' $(CHECK_DIR)/clock_levels_slow.log

# SCAN SHIFT
$(CHECK_DIR)/scan/final.v: $(FINAL_DEF)
	@mkdir -p $(@D)
	CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$@ $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; exit 1; }

scan_shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan

# FOUR-STATE RESET CHECK
# The simulator's own command line comes from tools/ as FOUR_STATE_SIM, followed by the top and the sources.
kit_models = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_CHECK_MODELS = $(kit_models)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(kit_models)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(kit_models)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(kit_models)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(kit_models)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(kit_models)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(kit_models)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

reset_check:
	@mkdir -p $(CHECK_DIR)/reset
	@[ -n "$(FOUR_STATE_SIM)" ] || { echo "RESET CHECK FAIL: FOUR_STATE_SIM is not set"; exit 1; }
	@status=0; \
	$(FOUR_STATE_SIM) reset_check_tb rtl/tugela_pkg.sv rtl/tugela_fb.sv -y rtl +libext+.sv \
	  $(addprefix -v ,$(RESET_CHECK_MODELS)) tests/reset_check_tb.sv $(if $(RESET_CHECK_CASE),$$(cat $(RESET_CHECK_CASE))) \
	  > $(CHECK_DIR)/reset/reset_check.log 2>&1 || status=$$?; \
	sed -n '/^unknown samples/,/RESET CHECK/p' $(CHECK_DIR)/reset/reset_check.log; \
	[ $$status -eq 0 ] && grep -qx 'RESET CHECK PASS' $(CHECK_DIR)/reset/reset_check.log \
	  || { echo "RESET CHECK FAIL: exit $$status, see $(CHECK_DIR)/reset/reset_check.log"; exit 1; }

# RANDOM-START RUN
# The bench from random start states of the block in the four-state simulator. The simulator's command line
# comes from tools/ as RANDOM_START_SIM, called with the start number and followed by the top and the sources.
RANDOM_START_STARTS ?= 1 2 3 4 5 6 7 8
RANDOM_START_TEST ?= +test=core_resets +seed=8
RANDOM_START_CASE ?=

random_start:
	@mkdir -p $(CHECK_DIR)/random_start
	@[ -n "$(call RANDOM_START_SIM,1)" ] || { echo "RANDOM START FAIL: RANDOM_START_SIM is not set"; exit 1; }
	@failed=; \
	for start in $(RANDOM_START_STARTS); do \
	  log=$(CHECK_DIR)/random_start/start_$$start.log; \
	  status=0; \
	  $(call RANDOM_START_SIM,$$start) tugela_fb_tb rtl/tugela_pkg.sv rtl/tugela_fb.sv -y rtl +libext+.sv \
	    $(addprefix -v ,$(RESET_CHECK_MODELS)) tb/tugela_model.sv tb/tugela_fb_tb.sv $(RANDOM_START_TEST) \
	    $(if $(RANDOM_START_CASE),$$(cat $(RANDOM_START_CASE))) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    echo "random start $$start: pass"; \
	  else \
	    echo "random start $$start: FAIL, exit $$status, see $$log"; \
	    grep -m 4 -E '^(ERROR|BENCH FAIL)' $$log; \
	    failed="$$failed $$start"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "RANDOM START FAIL: starts$$failed"; exit 1; }; \
	echo "RANDOM START PASS"

# DELAY LINE CHECK
# The accumulator's delay line alone against a shift register of DELAY_CYCLES stages, in the four-state
# simulator. The command line comes from tools/ as DELAY_LINE_SIM, called with the seed.
DELAY_LINE_SEEDS ?= 1 2 3
DELAY_LINE_CASE ?=
DELAY_LINE_MODELS = $(kit_models)/sg13g2_stdcell/verilog/sg13g2_udp.v $(kit_models)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

delay_line_check:
	@mkdir -p $(CHECK_DIR)/delay_line
	@[ -n "$(call DELAY_LINE_SIM,1)" ] || { echo "DELAY LINE CHECK FAIL: DELAY_LINE_SIM is not set"; exit 1; }
	@failed=; \
	for seed in $(DELAY_LINE_SEEDS); do \
	  log=$(CHECK_DIR)/delay_line/seed_$$seed.log; \
	  status=0; \
	  $(call DELAY_LINE_SIM,$$seed) delay_line_tb rtl/tugela_pkg.sv rtl/acc_delay_line.sv rtl/clock_gate.sv \
	    $(addprefix -v ,$(DELAY_LINE_MODELS)) tests/delay_line_tb.sv \
	    $(if $(DELAY_LINE_CASE),$$(cat $(DELAY_LINE_CASE))) > $$log 2>&1 || status=$$?; \
	  grep -m 1 '^delay line:' $$log; \
	  if [ $$status -eq 0 ] && grep -qx 'DELAY LINE CHECK PASS' $$log; then \
	    echo "seed $$seed: pass"; \
	  else \
	    echo "seed $$seed: FAIL, exit $$status, see $$log"; \
	    grep -m 3 '^ERROR' $$log; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "DELAY LINE CHECK FAIL: seeds$$failed"; exit 1; }; \
	echo "DELAY LINE CHECK PASS"

# CLOCK MEASUREMENT
# After the tree with estimated parasitics, and on the final layout with the extracted ones.
# Without extracted parasitics the tree is estimated in the router's own timer, which takes the flow's routing
# layers into its wire estimate as the tree stage does. The viewer's timer ignores them.
define measure_clocks
	@mkdir -p $(CHECK_DIR)
	@[ -z "$(3)" ] || [ -s "$(3)" ] || { echo "CLOCK CHECK FAIL: no extracted parasitics $(3)"; exit 1; }
	@CHECK_DEF=$(1) CHECK_CORNER=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(CLOCK_SDC) $(if $(3),$(OPENROAD) -no_init,$(PNR)) -exit scripts/clock_report.tcl \
	  > $(CHECK_DIR)/clock_$(4)_$(2).log 2>&1; \
	sed -n '/^clock measurement/,$$p' $(CHECK_DIR)/clock_$(4)_$(2).log | grep -v '^\[WARNING'; \
	grep -qx 'CLOCK CHECK PASS' $(CHECK_DIR)/clock_$(4)_$(2).log
endef

clock_report:
	@failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock_cts_slow || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock_cts_fast || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock_final_slow || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock_final_fast || failed=1; \
	exit $$failed

clock_cts_slow:
	$(call measure_clocks,$(CTS_DEF),slow,,cts)

clock_cts_fast:
	$(call measure_clocks,$(CTS_DEF),fast,,cts)

clock_final_slow:
	$(call measure_clocks,$(FINAL_DEF),slow,$(SPEF_SLOW),final)

clock_final_fast:
	$(call measure_clocks,$(FINAL_DEF),fast,$(SPEF_FAST),final)

# CLOCK-PATH SLEW
# Every pin of the clock network on the final layout against the constraints' clock-path limit, in every mode of
# both grades at both corners. Sign-off's electrical check does not hold clock pins to that limit.
clock_slew:
	@mkdir -p $(CHECK_DIR)
	@[ -n "$(strip $(CLOCK_SLEW_SDCS))" ] || { echo "CLOCK SLEW FAIL: no constraints named"; exit 1; }
	@failed=; \
	for sdc in $(CLOCK_SLEW_SDCS); do \
	  for corner in slow fast; do \
	    spef=$(SPEF_SLOW); [ $$corner = fast ] && spef=$(SPEF_FAST); \
	    log=$(CHECK_DIR)/clock_slew_$$(basename $$sdc .sdc)_$$corner.log; \
	    CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$$sdc \
	      $(OPENROAD) -no_init -exit scripts/clock_slew.tcl > $$log 2>&1; \
	    sed -n '/^clock-path slew\|^CLOCK SLEW FAIL/,$$p' $$log | grep -v '^over'; \
	    grep -qx 'CLOCK SLEW PASS' $$log || { grep -q '^CLOCK SLEW FAIL' $$log || tail -5 $$log; \
	      failed="$$failed $$(basename $$sdc .sdc):$$corner"; }; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "CLOCK SLEW FAIL:$$failed"; exit 1; fi; \
	echo "CLOCK SLEW PASS: every clock pin within its limit in $(words $(CLOCK_SLEW_SDCS)) constraint sets at both corners"

# CROSSING REPORT
# Needs the extracted parasitics of the final layout, which the sign-off run writes.
crossing_report:
	@mkdir -p $(CHECK_DIR)
	@for spef in $(SPEF_SLOW) $(SPEF_FAST); do \
	  [ -s $$spef ] || { echo "CROSSING REPORT FAIL: no extracted parasitics $$spef"; exit 1; }; \
	done
	@for corner in slow fast; do \
	  spef=$(SPEF_SLOW); [ $$corner = fast ] && spef=$(SPEF_FAST); \
	  CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$(CROSSING_SDC) \
	    CHECK_TABLE=$(CHECK_DIR)/crossing_$$corner.tsv \
	    $(OPENROAD) -no_init -exit scripts/crossing_slack.tcl > $(CHECK_DIR)/crossing_$$corner.log 2>&1; \
	  grep -qx 'CROSSING SLACK DONE' $(CHECK_DIR)/crossing_$$corner.log \
	    || { tail -5 $(CHECK_DIR)/crossing_$$corner.log; echo "CROSSING REPORT FAIL: $$corner corner"; exit 1; }; \
	done
	CROSSING_TABLES="$(CHECK_DIR)/crossing_slow.tsv $(CHECK_DIR)/crossing_fast.tsv" \
	  CROSSING_SDC_FILES="$(CROSSING_SDC_FILES)" CROSSING_REPORT=$(CROSSING_REPORT) tclsh scripts/crossing_report.tcl

# RESET PATHS AND CROSSING SOURCES
# Structural checks of a netlist in functional mode: no reset reaches the geometry SRAM's control pins without a
# clock edge, and every reference register that a divided clock reads is one loaded only at odd edges.
STRUCTURE_NETLIST ?= $(LAYOUT_DIR)/$(FINAL_STAGE).v
STA ?= sta

reset_paths crossing_sources:
	@mkdir -p $(CHECK_DIR)
	@CHECK_NETLIST=$(STRUCTURE_NETLIST) CHECK_SDC=constraints/tugela_fb_func.sdc \
	  $(STA) -no_init -no_splash -exit scripts/$@.tcl > $(CHECK_DIR)/$@.log 2>&1; \
	grep -v '^Warning' $(CHECK_DIR)/$@.log | grep -E '(PASS|FAIL)' || { tail -5 $(CHECK_DIR)/$@.log; \
	  echo "$@: no verdict in $(CHECK_DIR)/$@.log"; exit 1; }; \
	grep -q ' PASS: ' $(CHECK_DIR)/$@.log

# TESTER WINDOW
# Mean arrival of ref_clk at the registers in shift mode at both corners, from which the integration notes give
# the scan tester's input window. A report, not a check.
tester_window:
	@mkdir -p $(CHECK_DIR)
	@for corner in slow fast; do \
	  spef=$(SPEF_SLOW); [ $$corner = fast ] && spef=$(SPEF_FAST); \
	  CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=constraints/tugela_fb_shift.sdc \
	    $(OPENROAD) -no_init -exit scripts/tester_window.tcl > $(CHECK_DIR)/tester_window_$$corner.log 2>&1; \
	  grep '^TESTER WINDOW' $(CHECK_DIR)/tester_window_$$corner.log || { tail -5 $(CHECK_DIR)/tester_window_$$corner.log; exit 1; }; \
	  ! grep -q '^TESTER WINDOW FAIL' $(CHECK_DIR)/tester_window_$$corner.log || exit 1; \
	done

# LAYOUT
topmetal2_check:
	@[ -n "$(PYTHON_EXE)" ] || { echo "TOPMETAL2 CHECK FAIL: PYTHON_EXE is not set"; exit 1; }
	CHECK_GDS=$(FINAL_GDS) $(PYTHON_EXE) scripts/topmetal2_check.py

utilization_report:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(START_DEF) CHECK_STAGE=start $(OPENROAD) -no_init -exit scripts/utilization_report.tcl \
	  > $(CHECK_DIR)/utilization_start.log 2>&1; \
	CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=final $(OPENROAD) -no_init -exit scripts/utilization_report.tcl \
	  > $(CHECK_DIR)/utilization_final.log 2>&1; \
	grep -h -E '^(stage|start|final|UTILIZATION)' $(CHECK_DIR)/utilization_start.log $(CHECK_DIR)/utilization_final.log; \
	grep -q '^UTILIZATION PASS' $(CHECK_DIR)/utilization_start.log \
	  && grep -q '^UTILIZATION REPORTED' $(CHECK_DIR)/utilization_final.log

# SPARE CELLS
# Count by kind, taken and free, area, and each cell's reach to the nearest cluster on the final layout, with
# the inventory in a file of its own. The grid is sized so that no cell lies more than 175 um from a cluster.
SPARE_INVENTORY ?= $(CHECK_DIR)/spare_inventory.txt
SPARE_REACH_UM ?= 175

spare_report:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FINAL_DEF) CHECK_INVENTORY=$(SPARE_INVENTORY) CHECK_REACH_UM=$(SPARE_REACH_UM) \
	  $(OPENROAD) -no_init -exit scripts/spare_report.tcl > $(CHECK_DIR)/spare_report.log 2>&1; \
	sed -n '/^spare cells in\|^SPARE REPORT FAIL/,$$p' $(CHECK_DIR)/spare_report.log; \
	grep -qx 'SPARE REPORT PASS' $(CHECK_DIR)/spare_report.log

# WORST PATHS
# The run record lists the worst setup paths of ref_clk at the slow corner and the worst hold paths at the
# fast corner, the worst path of each clock's group and the worst gating checks of each mode at both corners,
# from the final layout with the parasitics of the sign-off run.
PATH_COUNT ?= 5
PATH_MODES ?= func shift
PATH_SDC ?=

path_report:
	@mkdir -p $(CHECK_DIR)
	@PATH_SDC=$(PATH_SDC); for mode in $(PATH_MODES); do \
	  for corner in slow fast; do \
	    spef=$(SPEF_SLOW); [ $$corner = fast ] && spef=$(SPEF_FAST); \
	    log=$(CHECK_DIR)/paths_$${mode}_$$corner.log; \
	    CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$${PATH_SDC:-constraints/tugela_fb_$${mode}$(GRADE_SUFFIX).sdc} \
	      CHECK_MODE=$$mode PATH_COUNT=$(PATH_COUNT) $(OPENROAD) -no_init -exit scripts/path_report.tcl > $$log 2>&1; \
	    sed -n '/^worst/,/^PATH REPORT/p' $$log | grep -v '^PATH REPORT'; \
	    grep -qx 'PATH REPORT DONE' $$log \
	      || { grep -h 'FAIL\|Error' $$log; echo "PATH REPORT FAIL: $$mode mode, $$corner corner"; exit 1; }; \
	  done; \
	done

# HAND-OFF READ-BACK
# Each view of the hand-off is read back by a tool: the GDS by the TopMetal2 check above, the abstract by the
# placer, the Liberty views and constraints of both grades by the timer, the parasitics onto the final layout
# and the netlist by the equivalence check. Every read-back runs even when one before it fails. Each view has a
# variable of its own, so that a read-back can be pointed at a bad copy, and the names follow the views target.
HANDOFF_DIR ?= $(LAYOUT_DIR)/views
HANDOFF_LEF ?= $(HANDOFF_DIR)/tugela_fb.lef
HANDOFF_LIB_SLOW ?= $(HANDOFF_DIR)/tugela_fb_slow.lib
HANDOFF_LIB_FAST ?= $(HANDOFF_DIR)/tugela_fb_fast.lib
HANDOFF_LIB_SLOW_135 ?= $(HANDOFF_DIR)/tugela_fb_slow_135.lib
HANDOFF_LIB_FAST_135 ?= $(HANDOFF_DIR)/tugela_fb_fast_135.lib
HANDOFF_SPEF_SLOW ?= $(HANDOFF_DIR)/tugela_fb_slow.spef
HANDOFF_SPEF_FAST ?= $(HANDOFF_DIR)/tugela_fb_fast.spef
HANDOFF_SDC_FUNC ?= $(HANDOFF_DIR)/tugela_fb_func.sdc
HANDOFF_SDC_SHIFT ?= $(HANDOFF_DIR)/tugela_fb_shift.sdc
HANDOFF_SDC_FUNC_135 ?= $(HANDOFF_DIR)/tugela_fb_func_135.sdc
HANDOFF_SDC_SHIFT_135 ?= $(HANDOFF_DIR)/tugela_fb_shift_135.sdc
HANDOFF_NETLIST ?= $(HANDOFF_DIR)/tugela_fb.v
HANDOFF_LOGS = $(CHECK_DIR)/handoff

# grade:corner:view:front-end model:functional constraints
HANDOFF_LIBERTY = \
  120:slow:$(HANDOFF_LIB_SLOW):$(HANDOFF_DIR)/tugela_fb_frontend_slow.lib:$(HANDOFF_SDC_FUNC) \
  120:fast:$(HANDOFF_LIB_FAST):$(HANDOFF_DIR)/tugela_fb_frontend_fast.lib:$(HANDOFF_SDC_FUNC) \
  135:slow:$(HANDOFF_LIB_SLOW_135):$(HANDOFF_DIR)/tugela_fb_frontend_slow_135.lib:$(HANDOFF_SDC_FUNC_135) \
  135:fast:$(HANDOFF_LIB_FAST_135):$(HANDOFF_DIR)/tugela_fb_frontend_fast_135.lib:$(HANDOFF_SDC_FUNC_135)

# grade:mode:constraints
HANDOFF_CONSTRAINTS = 120:func:$(HANDOFF_SDC_FUNC) 120:shift:$(HANDOFF_SDC_SHIFT) \
  135:func:$(HANDOFF_SDC_FUNC_135) 135:shift:$(HANDOFF_SDC_SHIFT_135)

# Both lists must hold every grade and corner or mode that the views target writes.
handoff_keys = $(sort $(foreach entry,$(1),$(word 1,$(subst :, ,$(entry))):$(word 2,$(subst :, ,$(entry)))))
view_keys = $(sort $(foreach grade,$(VIEW_GRADES),$(foreach item,$(1),$(grade):$(item))))

handoff_check:
	@failed=; \
	for target in topmetal2_check $(HANDOFF_CHECKS) equiv-final; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target EQUIV_FINAL_NETLIST=$(HANDOFF_NETLIST) \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECK FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECK PASS"

handoff_lef:
	@mkdir -p $(HANDOFF_LOGS)
	@CHECK_LEF=$(HANDOFF_LEF) CHECK_DEF=$(FINAL_DEF) $(OPENROAD) -no_init -exit scripts/handoff_lef.tcl \
	  > $(HANDOFF_LOGS)/lef.log 2>&1; \
	sed -n '/^abstract read-back/,$$p' $(HANDOFF_LOGS)/lef.log; grep -q '^HANDOFF LEF FAIL' $(HANDOFF_LOGS)/lef.log && exit 1; \
	grep -qx 'HANDOFF LEF PASS' $(HANDOFF_LOGS)/lef.log || { tail -5 $(HANDOFF_LOGS)/lef.log; echo "HANDOFF LEF FAIL: no result"; exit 1; }

handoff_liberty:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; \
	[ "$(call handoff_keys,$(HANDOFF_LIBERTY))" = "$(call view_keys,$(VIEW_CORNERS))" ] \
	  || { echo "HANDOFF LIBERTY FAIL: views $(call handoff_keys,$(HANDOFF_LIBERTY)) against $(call view_keys,$(VIEW_CORNERS))"; failed=1; }; \
	for entry in $(HANDOFF_LIBERTY); do \
	  set -- $$(echo $$entry | tr : ' '); grade=$$1; corner=$$2; lib=$$3; model=$$4; sdc=$$5; \
	  log=$(HANDOFF_LOGS)/liberty_$${grade}_$$corner.log; \
	  CHECK_LIB=$$lib CHECK_CORNER=$$corner CHECK_GRADE=$$grade CHECK_MODEL=$$model CHECK_SDC=$$sdc \
	    CHECK_DEF=$(FINAL_DEF) $(OPENROAD) -no_init -exit scripts/handoff_liberty.tcl > $$log 2>&1; \
	  sed -n '/^Liberty read-back/,$$p' $$log; \
	  grep -qx 'HANDOFF LIBERTY PASS' $$log || { grep '^HANDOFF LIBERTY FAIL' $$log || tail -5 $$log; failed=1; }; \
	done; \
	exit $$failed

handoff_spef:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; \
	for corner in slow fast; do \
	  spef=$(HANDOFF_SPEF_SLOW); [ $$corner = fast ] && spef=$(HANDOFF_SPEF_FAST); \
	  log=$(HANDOFF_LOGS)/spef_$$corner.log; \
	  CHECK_SPEF=$$spef CHECK_CORNER=$$corner CHECK_DEF=$(FINAL_DEF) \
	    $(OPENROAD) -no_init -exit scripts/handoff_spef.tcl > $$log 2>&1; \
	  sed -n '/^parasitics read-back/,$$p' $$log; \
	  grep -qx 'HANDOFF SPEF PASS' $$log || { grep '^HANDOFF SPEF FAIL' $$log || tail -5 $$log; failed=1; }; \
	done; \
	exit $$failed

handoff_sdc:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; \
	[ "$(call handoff_keys,$(HANDOFF_CONSTRAINTS))" = "$(call view_keys,$(VIEW_MODES))" ] \
	  || { echo "HANDOFF SDC FAIL: views $(call handoff_keys,$(HANDOFF_CONSTRAINTS)) against $(call view_keys,$(VIEW_MODES))"; failed=1; }; \
	for entry in $(HANDOFF_CONSTRAINTS); do \
	  set -- $$(echo $$entry | tr : ' '); grade=$$1; mode=$$2; sdc=$$3; \
	  log=$(HANDOFF_LOGS)/sdc_$${grade}_$$mode.log; \
	  CHECK_SDC=$$sdc CHECK_MODE=$$mode CHECK_GRADE=$$grade CHECK_NETLIST=$(HANDOFF_NETLIST) \
	    $(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl > $$log 2>&1; \
	  sed -n '/^constraints read-back/,$$p' $$log; \
	  grep -qx 'HANDOFF SDC PASS' $$log || { grep '^HANDOFF SDC FAIL' $$log || tail -5 $$log; failed=1; }; \
	done; \
	exit $$failed

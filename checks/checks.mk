CHECKS_DIR := $(BUILD)/checks

# design files, the placed ones unless others are given
CHECK_DEF ?= $(PLACED_DEF)
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_SPEF ?=
JUDGE_CLOCK ?=
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SLICE_SLOTS ?= $(LAYOUT_DIR)/slices.txt
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/3_spares.def
RESET_X_RTL ?= $(RTL_FILES)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECK_TIMEOUT := 900

# targets
UTILIZATION_TARGET := 52.0
UTILIZATION_TOLERANCE := 0.5
UTILIZATION_GROWTH := 2.0
HOLD_BUFFER_MAX := 500
# one delay cell at each SRAM input that a logic cell drives, 659 on the 2.0 netlist
SRAM_INPUT_DELAYS := $(if $(filter taveta_irc_2l,$(LEVEL)),666,659)

# A routed layout is held to its own SLVT share. Repair adds SLVT cells and only the routed design
# trades them back, so a placed layout keeps the share that synthesis may use.
LAYOUT_SLVT_MAX_PCT := 10
ROUTED_CHECKS ?=
CLOCK_PERIOD_PS := 1000
# Skew is held to 5% of the period. The 5% derates each way cost a register pair whose clock paths
# part at the root a tenth of the insertion delay, so 300 ps keeps that to the setup uncertainty.
CLOCK_SKEW_MAX_PS := 50
CLOCK_INSERTION_MAX_PS := 300

include tools/checks.mk

.PHONY: checks checks-final check-reset-x check-scan-shift check-layout check-slices check-final-targets

check-reset-x:
	$(call reset_x_simulate,$(CHECKS_DIR)/reset_x,$(RESET_X_RTL) tb/fakeram_256x64.sv tb/ICGx2_ASAP7_75t_L.sv \
	  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v checks/reset_x_tb.sv)

# Each check judges the files as they stand. checks and checks-final build them first.
check-scan-shift:
	@test -f "$(CHECK_NETLIST)" || { echo "scan_shift: FAIL, no netlist at '$(CHECK_NETLIST)'"; exit 1; }
	@rm -rf $(CHECKS_DIR)/scan_shift
	@python3 checks/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
	  --sram-model tb/fakeram_256x64.sv --tb checks/scan_shift_tb.sv --work $(CHECKS_DIR)/scan_shift
	$(call scan_shift_simulate,$(CHECKS_DIR)/scan_shift)
	@python3 checks/scan_shift.py judge --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --patterns $(CHECKS_DIR)/scan_shift/patterns.hex --trace $(CHECKS_DIR)/scan_shift/trace.hex

check-layout:
	@test -f "$(CHECK_DEF)" || { echo "layout_report: FAIL, no layout at '$(CHECK_DEF)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/layout
	@CLOCK_LEFS="$(KIT_LEFS)" CLOCK_LIBS="$(LIBS_SS)" CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF="$(CHECK_SPEF)" \
	  CLOCK_PORT=clk CLOCK_PERIOD=$(CLOCK_PERIOD_PS) CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl \
	  CLOCK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CLOCK_THREADS=$(THREADS) CLOCK_WORK=$(CHECKS_DIR)/layout \
	  timeout $(CHECK_TIMEOUT) $(PNR) checks/clock_tree.tcl > $(CHECKS_DIR)/layout/clock.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/layout/clock.log; echo "layout_report: FAIL, no clock figures"; exit 1; }
	@python3 checks/layout_report.py --lef $(KIT_LEFS) --floorplan $(FLOORPLAN_DEF) --layout $(CHECK_DEF) \
	  --clock $(CHECKS_DIR)/layout/clock.log $(if $(JUDGE_CLOCK),--judge-clock) \
	  --utilization $(UTILIZATION_TARGET) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	  --utilization-growth $(UTILIZATION_GROWTH) --slvt-max $(if $(ROUTED_CHECKS),$(LAYOUT_SLVT_MAX_PCT),$(SLVT_MAX_PCT)) \
	  --hold-max $(HOLD_BUFFER_MAX) $(if $(ROUTED_CHECKS),--sram-delays $(SRAM_INPUT_DELAYS)) --pending signoff/pending --level $(LEVEL) \
	  --skew-max $(CLOCK_SKEW_MAX_PS) --insertion-max $(CLOCK_INSERTION_MAX_PS)

check-slices:
	@test -f "$(CHECK_DEF)" || { echo "slice_check: FAIL, no layout at '$(CHECK_DEF)'"; exit 1; }
	@python3 checks/slice_check.py --def $(CHECK_DEF) --slots $(SLICE_SLOTS) --lef $(KIT_LEFS)

# the route stage's target check, given the final layout in place of the placed one
check-final-targets:
	@test -f "$(FINAL_DEF)" || { echo "check_targets: FAIL, no final layout at '$(FINAL_DEF)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/check_targets.py --settings $(FLOW_SETTINGS) \
	  --start $(FLOORPLAN_DEF) --placed $(FINAL_DEF) --slots $(SLICE_SLOTS) --final --pending signoff/pending --level $(LEVEL) \
	  > $(CHECKS_DIR)/final_targets.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^PENDING\|^check_targets" $(CHECKS_DIR)/final_targets.log; \
	  test $$status -eq 0 || { echo "check_targets ended with status $$status"; exit 1; }

# every check runs, also after one has failed
CHECK_STEPS := check-reset-x check-scan-shift check-layout check-slices

# CHECK_BUILD = 0 takes the design files as they stand, for a caller that has built them by rules of
# its own
CHECK_BUILD ?= 1

checks:
	@$(if $(filter 0,$(CHECK_BUILD)),true,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(CHECK_DEF) $(CHECK_NETLIST)) \
	  || { echo "checks: 0 passed, 1 failed (the design files were not built)"; exit 1; }
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

checks-final:
	@test -n "$(FINAL_DEF)" -a -n "$(FINAL_NETLIST)" || { echo "checks: FAIL, FINAL_DEF or FINAL_NETLIST is not set"; exit 1; }
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECK_STEPS="$(CHECK_STEPS) check-final-targets" \
	  CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF="$(FINAL_SPEF)" JUDGE_CLOCK=1 ROUTED_CHECKS=1

TOP := taveta_irc
BUILD := build
# The layout repeats exactly only at a fixed thread count, and the recorded sign-off figures were made
# with 8. CI sets 4 for each of its parallel chains.
THREADS ?= 8
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

# kit views, read in place; LVT first so that its units hold, the SRAM last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
kit_libs = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SLVT_MAX_PCT := 35
EQUIV_WALL := 120
EQUIV_THREADS ?= $(THREADS)
TEST_DIR := $(BUILD)/test

export FLOW_HOME PLATFORM_DIR TOP BUILD THREADS RTL_FILES FUNC_SDC SHIFT_SDC LIBS_SS LIBS_TT LIBS_FF KIT_LEFS SYNTH_NETLIST

.PHONY: all synth check-design equiv early test signoff FORCE
all: synth

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include checks/checks.mk
-include flow/eco.mk

# A stamp holds the hashes of what a stage reads and is rewritten only when they change. The build
# folder outlives the checkout, so stages follow content, not file dates. Each writer has a temporary
# file of its own, because the test steps run in parallel and evaluate the same stamps.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/cell_report.py,$(LIBS_SS) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(synthesize)

# The report is removed again when SLVT cells are over their share, so that synth fails until that is mended.
$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_NETLIST)
	@python3 flow/cell_report.py --netlist $< --top $(TOP) --max-slvt $(SLVT_MAX_PCT) $(LIBS_SS) > $@ \
	  || { cat $@; rm -f $@; exit 1; }
	@cat $@

synth: $(SYNTH_DIR)/cells_by_unit.txt

# checks of the placed design: constraints, macros, supplies
$(BUILD)/check_design/inputs.sha: FORCE $(PLACED_DEF)
	$(call stamp,$(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/check_design.tcl,$(KIT_LEFS) $(LIBS_SS))

$(BUILD)/check_design/pass: $(BUILD)/check_design/inputs.sha $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "PLACED_DEF is not set: flow/layout.mk is missing"; exit 1; }
	rm -f $@
	CHECK_LEFS="$(KIT_LEFS)" CHECK_LIBS="$(LIBS_SS)" CHECK_DEF=$(PLACED_DEF) CHECK_SUPPLIES="VDD VSS" \
	  CHECK_MODES="func:$(FUNC_SDC) shift:$(SHIFT_SDC)" $(PNR) flow/check_design.tcl > $(@D)/check.log 2>&1; \
	  status=$$?; grep '^check_design' $(@D)/check.log; exit $$status
	touch $@

check-design: $(BUILD)/check_design/pass

# equivalence of the flow's last netlist with the RTL, by way of the synthesized netlist
$(BUILD)/equiv/layout.sha: FORCE $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) tools/eq_job.py tools/tools.mk,$(LIBS_SS))

$(BUILD)/equiv/layout.pass: $(BUILD)/equiv/layout.sha
	@test -n "$(PLACED_NETLIST)" || { echo "PLACED_NETLIST is not set: flow/layout.mk is missing"; exit 1; }
	@rm -f $@
	$(call prove_netlist,$(BUILD)/equiv/layout,$(PLACED_NETLIST))
	@touch $@

$(BUILD)/equiv/rtl.sha: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(EQUIV_RTL_INPUTS) $(RTL_FILES) $(FUNC_SDC),$(LIBS_SS) $(EQUIV_WALL))

$(BUILD)/equiv/rtl.pass: $(BUILD)/equiv/rtl.sha
	@rm -f $@
	$(call prove_rtl,$(BUILD)/equiv/rtl)
	@touch $@

equiv: $(BUILD)/equiv/layout.pass $(BUILD)/equiv/rtl.pass

# constraints and taps of the placed design against the sign-off limits
early:
	@test -n "$(PLACED_DEF)" || { echo "PLACED_DEF is not set: flow/layout.mk is missing"; exit 1; }
	$(MAKE) $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(TEST_DIR)/early

# Each step runs even when an earlier one failed, and a step that cannot run counts as failed. The steps
# run in parallel chains (scripts/run_tests.sh), each with its own log and time.
TEST_STEPS := model units bench place check-design equiv early targets
.PHONY: $(addprefix test-,$(TEST_STEPS))

# the model of the tree, then that of the patched copy
test-model: $(ECO_SRC)/patched
	@test -d model/tests || { echo "model/tests is missing"; exit 1; }
	@test -d $(ECO_SRC)/model/tests || { echo "$(ECO_SRC)/model/tests is missing"; exit 1; }
	python3 -m pytest -q -p no:cacheprovider model/tests
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/tests

# The unit benches and the bench run on release 1.2, the copy of the tree with eco/floor.patch and
# eco/defaults.patch applied.
test-units: $(ECO_SRC)/patched
	@set -- $(ECO_SRC)/tests/unit/run_*.sh; test -e "$$1" || { echo "no unit benches in $(ECO_SRC)/tests/unit"; exit 1; }; \
	failed=0; for bench in "$$@"; do echo "== $$bench"; bash "$$bench" || failed=1; done; exit $$failed

test-bench: $(ECO_SRC)/patched
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(TEST_DIR)/bench

test-place:
	@test -n "$(PLACED_DEF)" || { echo "PLACED_DEF is not set: flow/layout.mk is missing"; exit 1; }
	$(MAKE) $(PLACED_DEF) $(PLACED_NETLIST)

test-check-design: check-design
test-equiv: equiv $(ECO_DIR)/equiv/rtl.pass
test-early: early

test-targets:
	@grep -q '^check-targets:' flow/layout.mk 2>/dev/null || { echo "flow/layout.mk has no check-targets target"; exit 1; }
	$(MAKE) check-targets

test:
	@MAKE="$(MAKE)" scripts/run_tests.sh $(TEST_DIR) $(STEP_TIMEOUT) $(EQUIV_STEP_TIMEOUT)

# Both equivalence proofs together take under two minutes at four threads, each of their jobs under
# half a minute, so the step and each job get about five times that.
STEP_TIMEOUT := 1100
EQUIV_STEP_TIMEOUT := 600

# Release 1.2 is the ECO's final database, so its hand-off is made from the ECO's folder. That make
# takes the final files as they are and never rebuilds them by the stages of the 1.0 flow.
RELEASE_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) \
  $(addprefix -o ,$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS))

.PHONY: handoff handoff-check commit-views
# Because that make takes the final files as old, it would keep views and hand-off files made from
# an earlier layout. They are removed whenever the final files differ from those of the last hand-off.
handoff: $(ECO_FINAL_GDS) $(ECO_LAYOUT)/slices.txt $(ECO_LAYOUT)/scan_chains.txt $(ECO_SRC)/patched
	@sha256sum $(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS) > $(ECO_LAYOUT)/handoff_inputs.new
	@if ! cmp -s $(ECO_LAYOUT)/handoff_inputs.new $(ECO_LAYOUT)/handoff_inputs.sha; then \
	  echo "hand-off: the final layout differs from the last hand-off's, views and hand-off folder are made again"; \
	  rm -rf $(ECO_LAYOUT)/views $(BUILD)/handoff $(BUILD)/handoff_readback; fi
	$(RELEASE_MAKE) handoff-files MODEL_DIR=$(ECO_SRC)/model
	@mv $(ECO_LAYOUT)/handoff_inputs.new $(ECO_LAYOUT)/handoff_inputs.sha

handoff-check: handoff
	$(RELEASE_MAKE) handoff-readback MODEL_DIR=$(ECO_SRC)/model

# copies the release's text views into views/, to be committed after a release run
commit-views: handoff
	$(RELEASE_MAKE) release-views MODEL_DIR=$(ECO_SRC)/model

# release 1.2 from the 1.1 start to GDS and its hand-off, then the whole sign-off run and the
# project's own checks on the ECO's layout; outside CI, about 36 GB
signoff:
	$(MAKE) handoff $(ECO_SRC)/patched $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/layers.txt
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	  $(MAKE) --no-print-directory eco-checks || status=1; exit $$status

# The project has two levels, each with its own build folder, flow settings, views folder and
# sign-off configuration: the one-lane block taveta_irc (release 2.0) and the two-lane derivative
# taveta_irc_2l. LEVEL selects one; both have the top module taveta_irc and the same ports. The
# derivative reads every unit from rtl/ but its top, whose copy in rtl_2l/ has LANES = 2 as its
# default (scripts/gen_top_2l.py).
LEVELS := taveta_irc taveta_irc_2l
LEVEL ?= taveta_irc
TOP := taveta_irc
ifeq ($(LEVEL),taveta_irc)
BUILD := build
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FLOW_SETTINGS := flow/settings.tcl
VIEWS_FOLDER := views
else ifeq ($(LEVEL),taveta_irc_2l)
BUILD := build_2l
RTL_FILES := $(sort $(filter-out rtl/taveta_irc.sv,$(wildcard rtl/*.sv)) rtl_2l/taveta_irc.sv)
FLOW_SETTINGS := flow/taveta_irc_2l/settings.tcl
VIEWS_FOLDER := views_2l
else
$(error LEVEL is '$(LEVEL)'; the levels are $(LEVELS))
endif
# The layout repeats exactly only at a fixed thread count, and the recorded sign-off figures were made
# with 8. CI sets 4 for each of its parallel chains.
THREADS ?= 8
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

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
# The derivative's lane job of the RTL proof ran out of 120 s beside CI's other steps, where an
# earlier rehearsal took 67 s.
EQUIV_WALL := 300
EQUIV_THREADS ?= $(THREADS)
TEST_DIR := $(BUILD)/test

export FLOW_HOME PLATFORM_DIR LEVEL TOP BUILD FLOW_SETTINGS THREADS RTL_FILES FUNC_SDC SHIFT_SDC LIBS_SS LIBS_TT LIBS_FF KIT_LEFS SYNTH_NETLIST

.PHONY: all synth check-design equiv early test signoff FORCE
all: synth

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include checks/checks.mk
-include tools/release_proof.mk

# A stamp holds the hashes of what a stage reads and is rewritten only when they change. The build
# folder outlives the checkout, so stages follow content, not file dates. Each writer has a temporary
# file of its own, because the test steps run in parallel and evaluate the same stamps.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Synthesis writes the same netlists at any thread count (seen at 2, 4 and 8), so THREADS stays out of
# its stamp. With it there, a make at another count in the same build folder redid synthesis and then
# the whole layout.
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/cell_report.py,$(LIBS_SS))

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
# run in parallel chains (scripts/run_tests.sh), each with its own log and time. Steps ending in -2l
# are those of the derivative, run as the same step at LEVEL=taveta_irc_2l.
LEVEL_STEPS := bench place check-design equiv early targets
TEST_STEPS := model units $(LEVEL_STEPS) $(addsuffix -2l,$(LEVEL_STEPS))
.PHONY: $(addprefix test-,$(TEST_STEPS))

test-model:
	@test -d model/tests || { echo "model/tests is missing"; exit 1; }
	python3 -m pytest -q -p no:cacheprovider model/tests

test-units:
	@set -- tests/unit/run_*.sh; test -e "$$1" || { echo "no unit benches in tests/unit"; exit 1; }; \
	failed=0; for bench in "$$@"; do echo "== $$bench"; bash "$$bench" || failed=1; done; exit $$failed

# the derivative's top must be rtl/taveta_irc.sv at two lanes
test-bench:
	$(if $(filter taveta_irc_2l,$(LEVEL)),python3 scripts/gen_top_2l.py --check)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(TEST_DIR)/bench

test-place:
	@test -n "$(PLACED_DEF)" || { echo "PLACED_DEF is not set: flow/layout.mk is missing"; exit 1; }
	$(MAKE) $(PLACED_DEF) $(PLACED_NETLIST)

test-check-design: check-design
test-equiv: equiv $(if $(filter taveta_irc,$(LEVEL)),equiv-release) equiv-rtl-3.0
test-early: early

test-targets:
	@grep -q '^check-targets:' flow/layout.mk 2>/dev/null || { echo "flow/layout.mk has no check-targets target"; exit 1; }
	$(MAKE) check-targets

$(addprefix test-,$(addsuffix -2l,$(LEVEL_STEPS))): test-%-2l:
	@$(MAKE) --no-print-directory LEVEL=taveta_irc_2l test-$*

test:
	@MAKE="$(MAKE)" scripts/run_tests.sh $(TEST_DIR) $(STEP_TIMEOUT) $(EQUIV_STEP_TIMEOUT)

# The equivalence proofs (placed netlist, RTL and the RTL of releases 1.2 and 3.0) take about ten
# minutes together at four threads beside the other steps.
STEP_TIMEOUT := 1100
EQUIV_STEP_TIMEOUT := 1800

.PHONY: handoff handoff-check commit-views
handoff: handoff-files
handoff-check: handoff-readback

# copies the release's text views into views/, to be committed after a release run
commit-views: release-views

# Each level to GDS and its hand-off, then its whole sign-off run and the project's own checks, one
# level after the other; outside CI, about 36 GB a run. SIGNOFF_LEVELS picks some.
SIGNOFF_LEVELS ?= $(LEVELS)
.PHONY: signoff-level
signoff:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  start=$$(date +%s); echo "== level $$level"; \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	  echo "== level $$level: $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

signoff-level:
	@test -n "$(FINAL_GDS)" || { echo "FINAL_GDS is not set: flow/layout.mk is missing"; exit 1; }
	$(MAKE) $(FINAL_GDS) handoff
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	  $(MAKE) --no-print-directory checks-final || status=1; exit $$status

# Workload power by unit and class, leakage by Vt and cells by purpose, from the whole sign-off run's
# per-instance power and the final layout. POWER_RUN and POWER_LAYOUT name another build's folders.
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_LAYOUT ?= $(FINAL_DIR)
.PHONY: power-table
power-table:
	python3 flow/power_table.py --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --def $(POWER_LAYOUT)/final.def --chains $(POWER_LAYOUT)/scan_chains.txt \
	  --limits signoff/$(LEVEL).limits.toml --out $(POWER_LAYOUT)/power_table.rst

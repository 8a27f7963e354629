# Release 1.1 as a functional ECO on the routed database of release 1.0, included by the top
# Makefile. The start is rebuilt from the frozen commit's own files, the new RTL is a copy of rtl/
# with eco/floor.patch applied, and the gate-level patch eco/floor_gates.v is placed and routed into
# the start without moving its cells. The macros and tool commands come from tools/tools.mk and
# flow/layout.mk.

ECO_START_COMMIT := d1bee23
ECO_START_THREADS := 8
ECO_START_SRC := $(BUILD)/release_1.0/src
ECO_START := $(ECO_START_SRC)/build/layout
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_GATES_DIR := $(ECO_DIR)/gates
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

ECO_FINAL_ODB := $(ECO_LAYOUT)/final.odb
ECO_FINAL_DEF := $(ECO_LAYOUT)/final.def
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final.v
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
ECO_FINAL_PNG := $(ECO_LAYOUT)/final.png
ECO_CELLS_PNG := $(ECO_LAYOUT)/eco_cells.png

# start: release 1.0 to GDS, built once in its own tree and never removed here
$(ECO_START)/final.def $(ECO_START)/scan_chains.txt &:
	@if [ ! -d $(ECO_START_SRC) ]; then \
	  mkdir -p $(dir $(ECO_START_SRC)) && git archive --prefix=src/ $(ECO_START_COMMIT) | tar -x -C $(dir $(ECO_START_SRC)); fi
	cd $(ECO_START_SRC) && env -u MAKEFLAGS -u MFLAGS $(MAKE) route gds THREADS=$(ECO_START_THREADS)

# patched sources
$(ECO_DIR)/src.sha: FORCE
	$(call stamp,eco/floor.patch eco/defaults.patch design.json $(shell find rtl tb tests model scripts -type f -not -path '*__pycache__*' | sort),)

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests model scripts design.json $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/model/tests/__pycache__ $(ECO_SRC)/model/__pycache__
	@cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/floor.patch
	@cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/defaults.patch
	@touch $@
	@echo "patched sources in $(ECO_SRC)"

# synthesis of the new RTL, the golden netlist of the ECO
$(ECO_SYNTH_DIR)/inputs.sha: FORCE $(ECO_SRC)/patched
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(LIBS_SS) $(THREADS))

$(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/registers.tsv &: $(ECO_SYNTH_DIR)/inputs.sha
	$(synthesize)

$(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/registers.tsv: SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/registers.tsv: RTL_FILES = $(ECO_RTL_FILES)

# The floor_value next state is synthesized alone, with a budget of its own, and becomes part of
# eco/floor_gates.v through make eco-gates. The stages below read the committed patch.
$(ECO_GATES_DIR)/inputs.sha: FORCE
	$(call stamp,eco/floor_gates.sv eco/floor_gates.sdc tools/synth.tcl tools/tools.mk,$(LIBS_SS) $(THREADS))

$(ECO_GATES_DIR)/floor_gates.v: $(ECO_GATES_DIR)/inputs.sha
	$(synthesize)

$(ECO_GATES_DIR)/floor_gates.v: TOP = floor_gates
$(ECO_GATES_DIR)/floor_gates.v: SYNTH_DIR = $(ECO_GATES_DIR)
$(ECO_GATES_DIR)/floor_gates.v: RTL_FILES = eco/floor_gates.sv
$(ECO_GATES_DIR)/floor_gates.v: FUNC_SDC = eco/floor_gates.sdc

.PHONY: eco-gates
eco-gates: $(ECO_GATES_DIR)/floor_gates.v $(ECO_SYNTH_DIR)/registers.tsv flow/eco_floor_gates.py
	python3 flow/eco_floor_gates.py --gates $(ECO_GATES_DIR)/floor_gates.v \
	  --registers $(ECO_SYNTH_DIR)/registers.tsv --out eco/floor_gates.v
	@git diff --stat -- eco/floor_gates.v

# the bit-slice slots are the start's, since no start cell moves
$(ECO_LAYOUT)/slices.txt: $(ECO_START)/final.def
	@mkdir -p $(@D)
	cp $(ECO_START)/slices.txt $@

# stage 1: fill out, patch in, placed on free sites, scan and clock connected
$(ECO_LAYOUT)/1_apply.sha: FORCE $(ECO_START)/final.def $(ECO_START)/scan_chains.txt
	$(call stamp,flow/eco_apply.py eco/floor_gates.v flow/settings.tcl $(ECO_START)/final.def $(ECO_START)/scan_chains.txt,$(KIT_LEFS))

$(ECO_LAYOUT)/1_apply.def: $(ECO_LAYOUT)/1_apply.sha
	@echo "eco stage 1_apply, log in $(ECO_LAYOUT)/1_apply.log"
	@KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/eco_apply.py --def $(ECO_START)/final.def \
	  --patch eco/floor_gates.v --chains $(ECO_START)/scan_chains.txt --settings flow/settings.tcl \
	  --out $@.new --out-chains $(ECO_LAYOUT)/scan_chains.txt --nets $(ECO_LAYOUT)/1_apply_nets.txt \
	  --cells $(ECO_LAYOUT)/1_apply_cells.txt --removed $(ECO_LAYOUT)/1_apply_removed.txt \
	  > $(ECO_LAYOUT)/1_apply.log 2>&1 && test -s $@.new || { tail -20 $(ECO_LAYOUT)/1_apply.log; exit 1; }
	@mv $@.new $@
	@grep -h "^eco apply: " $(ECO_LAYOUT)/1_apply.log

# stage 2: spare cells on free sites
$(ECO_LAYOUT)/2_spares.sha: FORCE
	$(call stamp,flow/eco_spares.py,$(KIT_LEFS))

$(ECO_LAYOUT)/2_spares.def: $(ECO_LAYOUT)/2_spares.sha $(ECO_LAYOUT)/1_apply.def
	@echo "eco stage 2_spares, log in $(ECO_LAYOUT)/2_spares.log"
	@KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/eco_spares.py --def-in $(ECO_LAYOUT)/1_apply.def \
	  --def-out $@.new > $(ECO_LAYOUT)/2_spares.log 2>&1 && test -s $@.new || { tail -20 $(ECO_LAYOUT)/2_spares.log; exit 1; }
	@mv $@.new $@
	@grep -h "^spares: " $(ECO_LAYOUT)/2_spares.log || true

# stage 3: touched nets routed again, timed at SS and FF, repaired where the change misses, filled
$(ECO_LAYOUT)/3_route.sha: FORCE
	$(call stamp,flow/eco_route.tcl $(STAGE_COMMON) $(FUNC_SDC),$(LIBS_FF) $(ROUTE_THREADS))

$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(ECO_LAYOUT)/3_route.sha $(ECO_LAYOUT)/2_spares.def
	@rm -f $(ECO_LAYOUT)/runtimes.txt
	$(call run_layout_stage,3_route,eco_route,$(ROUTE_THREADS))

$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): LAYOUT_DIR := $(ECO_LAYOUT)
$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): STAGE_ENV = ECO_DEF=$(ECO_LAYOUT)/2_spares.def \
  ECO_NETS=$(ECO_LAYOUT)/1_apply_nets.txt ECO_CELLS=$(ECO_LAYOUT)/1_apply_cells.txt

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py
	@echo "GDS merge, log in $(ECO_LAYOUT)/merge_gds.log"
	@KIT_LEFS="$(KIT_LEFS)" $(PYTHON_EXE) flow/merge_gds.py --def $(ECO_FINAL_DEF) --platform $(PLATFORM_DIR) \
	  --out $@ > $(ECO_LAYOUT)/merge_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/merge_gds.log; exit 1; }
	@grep -h "^[a-z ]*: " $(ECO_LAYOUT)/merge_gds.log || true

$(ECO_FINAL_PNG): flow/layout_image.tcl $(ECO_FINAL_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(ECO_LAYOUT)/final_image.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final_image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@echo "picture of the patched layout in $@"

$(ECO_FINAL_PNG): LAYOUT_DIR := $(ECO_LAYOUT)

# The patch, its registers and the spares are coloured by highlight groups, which need the GUI.
$(ECO_CELLS_PNG): flow/eco_image.tcl $(ECO_FINAL_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$@ \
	  ECO_CELLS=$(ECO_LAYOUT)/1_apply_cells.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_settings -no_init -exit flow/eco_image.tcl > $(ECO_LAYOUT)/eco_image.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/eco_image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep -h "^eco picture: " $(ECO_LAYOUT)/eco_image.log
	@echo "picture of the patch and the spares in $@"

$(ECO_CELLS_PNG): LAYOUT_DIR := $(ECO_LAYOUT)

# timing and power of the start and of the patched layout, by the same extraction and corners
$(ECO_LAYOUT)/figures.txt: flow/eco_figures.tcl $(ECO_FINAL_DEF) $(ECO_START)/final.def
	@for name in start final; do \
	  def=$(ECO_FINAL_DEF); test $$name = final || def=$(ECO_START)/final.def; \
	  echo "figures of the $$name layout, log in $(ECO_LAYOUT)/figures_$$name.log"; \
	  $(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) FIGURES_DEF=$$def FIGURES_NAME=$$name \
	    $(PNR) flow/eco_figures.tcl > $(ECO_LAYOUT)/figures_$$name.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/figures_$$name.log; exit 1; }; \
	done
	@{ grep -h "^eco apply: " $(ECO_LAYOUT)/1_apply.log; grep -h "^eco r[a-z]*: " $(ECO_LAYOUT)/3_route.log; \
	  grep -h "^start: \|^final: " $(ECO_LAYOUT)/figures_start.log $(ECO_LAYOUT)/figures_final.log; } > $@
	@cat $@

$(ECO_LAYOUT)/figures.txt: LAYOUT_DIR := $(ECO_LAYOUT)

# equivalence of the patched netlist with the new synthesis, and of that with the new RTL
$(ECO_DIR)/equiv/layout.sha: FORCE $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call stamp,$(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) tools/eq_job.py tools/tools.mk,$(LIBS_SS))

$(ECO_DIR)/equiv/layout.pass: $(ECO_DIR)/equiv/layout.sha
	@rm -f $@
	$(call prove_netlist,$(ECO_DIR)/equiv/layout,$(ECO_FINAL_NETLIST))
	@touch $@

$(ECO_DIR)/equiv/layout.pass: SYNTH_NETLIST = $(ECO_SYNTH_NETLIST)

$(ECO_DIR)/equiv/rtl.sha: FORCE $(ECO_SYNTH_NETLIST)
	$(call stamp,$(ECO_SYNTH_NETLIST) $(EQUIV_RTL_INPUTS) $(ECO_RTL_FILES) $(FUNC_SDC),$(LIBS_SS) $(EQUIV_WALL))

$(ECO_DIR)/equiv/rtl.pass: $(ECO_DIR)/equiv/rtl.sha
	@rm -f $@
	$(call prove_rtl,$(ECO_DIR)/equiv/rtl)
	@touch $@

$(ECO_DIR)/equiv/rtl.sha $(ECO_DIR)/equiv/rtl.pass: SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_DIR)/equiv/rtl.sha $(ECO_DIR)/equiv/rtl.pass: SYNTH_NETLIST = $(ECO_SYNTH_NETLIST)
$(ECO_DIR)/equiv/rtl.sha $(ECO_DIR)/equiv/rtl.pass: RTL_FILES = $(ECO_RTL_FILES)

# the project's own checks on the patched layout, with the start's floorplan and slots
.PHONY: eco-start eco-src eco-synth eco-route eco-gds eco-figures eco-equiv eco-checks eco-all
eco-start: $(ECO_START)/final.def
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH_NETLIST)
eco-route: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS) $(ECO_FINAL_PNG) $(ECO_CELLS_PNG)
eco-figures: $(ECO_LAYOUT)/figures.txt
eco-equiv: $(ECO_DIR)/equiv/layout.pass $(ECO_DIR)/equiv/rtl.pass

eco-checks: $(ECO_FINAL_DEF) $(ECO_SRC)/patched
	$(MAKE) --no-print-directory checks-final CHECK_BUILD=0 FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
	  CHECKS_DIR=$(ECO_DIR)/checks SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt SLICE_SLOTS=$(ECO_START)/slices.txt \
	  FLOORPLAN_DEF=$(ECO_START)/2_scan_swap.def RESET_X_RTL="$(ECO_RTL_FILES)"

eco-all: eco-gds eco-figures eco-equiv

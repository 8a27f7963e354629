# Release 1.2 as a metal-only ECO on the routed database of release 1.1, included by the top
# Makefile. The start is rebuilt by commit a3c6a53's own files in a worktree of that commit, whose
# own start rebuilds release 1.0 from commit d1bee23. The new RTL is a copy of the tree with
# eco/floor.patch and eco/defaults.patch applied. Spare gates of the start are rewired to the new
# reset values (eco/defaults_rewire.json) and only their nets are routed again. The macros and tool
# commands come from tools/tools.mk and flow/layout.mk.

ECO_START_COMMIT := a3c6a53
ECO_START_THREADS := 8
ECO_START_SRC := $(BUILD)/release_1.1/src
ECO_START := $(ECO_START_SRC)/build/eco/layout
ECO_FIRST := $(ECO_START_SRC)/build/release_1.0/src/build/layout
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_HELD_LAYERS := M8 M9 V7 V8
ECO_TOP_LAYER := M4

ECO_FINAL_ODB := $(ECO_LAYOUT)/final.odb
ECO_FINAL_DEF := $(ECO_LAYOUT)/final.def
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final.v
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
ECO_FINAL_PNG := $(ECO_LAYOUT)/final.png
ECO_CELLS_PNG := $(ECO_LAYOUT)/eco_spares.png

# start: release 1.1 to GDS in a worktree of its commit, built once and never removed here
ECO_START_FILES := $(addprefix $(ECO_START)/,final.def final.gds scan_chains.txt slices.txt)

$(ECO_START_FILES) &:
	@if [ ! -d $(ECO_START_SRC) ]; then git worktree prune && mkdir -p $(dir $(ECO_START_SRC)) && \
	  git worktree add --detach $(ECO_START_SRC) $(ECO_START_COMMIT); fi
	@test "$$(git -C $(ECO_START_SRC) rev-parse --short=7 HEAD)" = $(ECO_START_COMMIT) \
	  || { echo "$(ECO_START_SRC) is not a checkout of $(ECO_START_COMMIT)"; exit 1; }
	cd $(ECO_START_SRC) && env -u MAKEFLAGS -u MFLAGS $(MAKE) THREADS=$(ECO_START_THREADS) \
	  build/eco/layout/final.gds build/eco/layout/slices.txt build/eco/layout/scan_chains.txt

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

# the scan chains and bit-slice slots are the start's, since no cell changes
$(ECO_LAYOUT)/slices.txt $(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/%: $(ECO_START)/%
	@mkdir -p $(@D)
	cp $< $@

# stage 1: spare gates rewired to the new reset values
$(ECO_LAYOUT)/1_rewire.sha: FORCE $(ECO_START)/final.def
	$(call stamp,flow/eco_rewire.py eco/defaults_rewire.json $(ECO_START)/final.def,$(KIT_LEFS) $(ECO_TOP_LAYER))

$(ECO_LAYOUT)/1_rewire.def: $(ECO_LAYOUT)/1_rewire.sha
	@echo "eco stage 1_rewire, log in $(ECO_LAYOUT)/1_rewire.log"
	@KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/eco_rewire.py --def $(ECO_START)/final.def \
	  --change eco/defaults_rewire.json --out $@.new --nets $(ECO_LAYOUT)/1_rewire_nets.txt \
	  --report $(ECO_LAYOUT)/1_rewire_spares.tsv --top-layer $(ECO_TOP_LAYER) > $(ECO_LAYOUT)/1_rewire.log 2>&1 && test -s $@.new \
	  || { tail -20 $(ECO_LAYOUT)/1_rewire.log; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(entry["name"] for entry in json.load(open(sys.argv[1]))["registers"]))' \
	  eco/defaults_rewire.json > $(ECO_LAYOUT)/1_rewire_registers.txt
	@mv $@.new $@
	@grep -h "^rewire: " $(ECO_LAYOUT)/1_rewire.log

# stage 2: the touched nets routed again up to the ECO's top layer, with no cell placed or repaired.
# In each round every other routed net is held as special wires in a copy that is only routed
# (flow/eco_hold.py), the new routes are spliced into the rewired layout, and the layout is checked
# as a whole. The places of its violations are blocked for the routed nets in the next round, up to
# three rounds.
$(ECO_LAYOUT)/2_route.sha: FORCE
	$(call stamp,flow/eco_hold.py flow/eco_metal_route.tcl flow/eco_splice.py flow/eco_drc.tcl $(STAGE_COMMON),$(KIT_LEFS) $(ROUTE_THREADS) $(ECO_TOP_LAYER))

$(ECO_LAYOUT)/2_route.def: $(ECO_LAYOUT)/2_route.sha $(ECO_LAYOUT)/1_rewire.def
	@rm -f $@ $(ECO_LAYOUT)/runtimes.txt
	@rm -f $(ECO_LAYOUT)/2_route_drc_*.rpt && : > $(ECO_LAYOUT)/2_blockages.txt
	@for round in 1 2 3; do \
	  echo "eco stage 2_route, round $$round, logs in $(ECO_LAYOUT)/2_route_*.log"; \
	  KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/eco_hold.py --def $(ECO_LAYOUT)/1_rewire.def \
	    --nets $(ECO_LAYOUT)/1_rewire_nets.txt --top-layer $(ECO_TOP_LAYER) --blockages $(ECO_LAYOUT)/2_blockages.txt \
	    --out $(ECO_LAYOUT)/2_hold.def \
	    > $(ECO_LAYOUT)/2_route_hold.log 2>&1 || { tail -20 $(ECO_LAYOUT)/2_route_hold.log; exit 1; }; \
	  grep -h "^hold: " $(ECO_LAYOUT)/2_route_hold.log; \
	  $(LAYOUT_ENV) ECO_DEF=$(ECO_LAYOUT)/2_hold.def ECO_ROUTED_DEF=$(ECO_LAYOUT)/2_held_route.def \
	    ECO_NETS=$(ECO_LAYOUT)/1_rewire_nets.txt ECO_TOP_LAYER=$(ECO_TOP_LAYER) LAYOUT_THREADS=$(ROUTE_THREADS) \
	    $(PNR) flow/eco_metal_route.tcl > $(ECO_LAYOUT)/2_route_route.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/2_route_route.log; exit 1; }; \
	  grep -h "^eco route: " $(ECO_LAYOUT)/2_route_route.log; \
	  python3 flow/eco_splice.py --base $(ECO_LAYOUT)/1_rewire.def --routed $(ECO_LAYOUT)/2_held_route.def \
	    --nets $(ECO_LAYOUT)/1_rewire_nets.txt --out $@.new > $(ECO_LAYOUT)/2_route_splice.log 2>&1 \
	    || { cat $(ECO_LAYOUT)/2_route_splice.log; exit 1; }; \
	  cat $(ECO_LAYOUT)/2_route_splice.log; \
	  $(LAYOUT_ENV) ECO_DEF=$@.new ECO_NETS=$(ECO_LAYOUT)/1_rewire_nets.txt ECO_BLOCKAGES=$(ECO_LAYOUT)/2_blockages.txt \
	    ECO_DRC_REPORT=$(ECO_LAYOUT)/2_route_drc_$$round.rpt LAYOUT_THREADS=$(ROUTE_THREADS) \
	    $(PNR) flow/eco_drc.tcl > $(ECO_LAYOUT)/2_route_drc.log 2>&1 || { tail -20 $(ECO_LAYOUT)/2_route_drc.log; exit 1; }; \
	  grep -h "^eco drc: " $(ECO_LAYOUT)/2_route_drc.log; \
	  if grep -q "^eco drc: 0 violations" $(ECO_LAYOUT)/2_route_drc.log; then mv $@.new $@; exit 0; fi; \
	done; echo "eco stage 2_route: violations remain after three rounds"; exit 1

$(ECO_LAYOUT)/2_route.def: LAYOUT_DIR := $(ECO_LAYOUT)

# stage 3: design rules, extraction, timing at SS and FF, antennas; a miss fails the stage
$(ECO_LAYOUT)/3_timing.sha: FORCE
	$(call stamp,flow/eco_metal_timing.tcl $(STAGE_COMMON) $(FUNC_SDC),$(LIBS_FF) $(LAYOUT_THREADS))

$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(ECO_LAYOUT)/3_timing.sha $(ECO_LAYOUT)/2_route.def
	$(call run_layout_stage,3_timing,eco_metal_timing,$(LAYOUT_THREADS))

$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): LAYOUT_DIR := $(ECO_LAYOUT)
$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): STAGE_ENV = ECO_DEF=$(ECO_LAYOUT)/2_route.def \
  ECO_REGISTERS=$(ECO_LAYOUT)/1_rewire_registers.txt

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py
	@echo "GDS merge, log in $(ECO_LAYOUT)/merge_gds.log"
	@KIT_LEFS="$(KIT_LEFS)" $(PYTHON_EXE) flow/merge_gds.py --def $(ECO_FINAL_DEF) --platform $(PLATFORM_DIR) \
	  --out $@ > $(ECO_LAYOUT)/merge_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/merge_gds.log; exit 1; }
	@grep -h "^[a-z ]*: " $(ECO_LAYOUT)/merge_gds.log || true

# masks that differ from the start's GDS; the supply layers must not
$(ECO_LAYOUT)/layers.txt: $(ECO_FINAL_GDS) $(ECO_START)/final.gds flow/gds_layers.py
	@echo "GDS layers against the start, log in $(ECO_LAYOUT)/layers.log"
	@$(PYTHON_EXE) flow/gds_layers.py --self-test --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp > $(ECO_LAYOUT)/layers.log 2>&1 \
	  || { cat $(ECO_LAYOUT)/layers.log; exit 1; }
	@LAYOUT_THREADS=$(LAYOUT_THREADS) $(PYTHON_EXE) flow/gds_layers.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --start $(ECO_START)/final.gds --final $(ECO_FINAL_GDS) --held $(ECO_HELD_LAYERS) --out $@.new \
	  >> $(ECO_LAYOUT)/layers.log 2>&1 || { tail -30 $(ECO_LAYOUT)/layers.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^changed: \|^gds layers: " $(ECO_LAYOUT)/layers.log

$(ECO_FINAL_PNG): flow/layout_image.tcl $(ECO_FINAL_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(ECO_LAYOUT)/final_image.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final_image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@echo "picture of the patched layout in $@"

$(ECO_FINAL_PNG): LAYOUT_DIR := $(ECO_LAYOUT)

# The rewired spares, their registers and new nets are coloured by highlight groups, which need the GUI.
$(ECO_CELLS_PNG): flow/eco_image.tcl $(ECO_FINAL_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$@ \
	  IMAGE_ZOOM_PNG=$(ECO_LAYOUT)/eco_spares_zoom.png ECO_SPARES=$(ECO_LAYOUT)/1_rewire_spares.tsv \
	  ECO_NETS=$(ECO_LAYOUT)/1_rewire_nets.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_settings -no_init -exit flow/eco_image.tcl > $(ECO_LAYOUT)/eco_image.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/eco_image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep -h "^eco picture: " $(ECO_LAYOUT)/eco_image.log
	@echo "picture of the rewired spares in $@"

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
	@{ grep -h "^rewire: " $(ECO_LAYOUT)/1_rewire.log; grep -h "^hold: " $(ECO_LAYOUT)/2_route_hold.log; \
	  grep -h "^eco [a-z]*: " $(ECO_LAYOUT)/2_route_route.log $(ECO_LAYOUT)/3_timing.log; \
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

# the project's own checks on the patched layout, with release 1.0's floorplan and slots
.PHONY: eco-start eco-src eco-synth eco-route eco-gds eco-layers eco-figures eco-equiv eco-checks eco-all
eco-start: $(ECO_START_FILES)
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH_NETLIST)
eco-route: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS) $(ECO_FINAL_PNG) $(ECO_CELLS_PNG)
eco-layers: $(ECO_LAYOUT)/layers.txt
eco-figures: $(ECO_LAYOUT)/figures.txt
eco-equiv: $(ECO_DIR)/equiv/layout.pass $(ECO_DIR)/equiv/rtl.pass

eco-checks: $(ECO_FINAL_DEF) $(ECO_SRC)/patched $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/slices.txt
	$(MAKE) --no-print-directory checks-final CHECK_BUILD=0 FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
	  CHECKS_DIR=$(ECO_DIR)/checks SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt SLICE_SLOTS=$(ECO_LAYOUT)/slices.txt \
	  FLOORPLAN_DEF=$(ECO_FIRST)/2_scan_swap.def RESET_X_RTL="$(ECO_RTL_FILES)"

eco-all: eco-gds eco-layers eco-figures eco-equiv

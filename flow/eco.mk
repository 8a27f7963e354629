# Release 3.1 as a functional ECO on the routed layout of release 3.0, at each level. The start is
# rebuilt from that commit's own files in a tree of its own, the patch (eco/LEVEL.patch.v) is made
# from the start's netlist and the synthesis of rtl/, and the patched layout in $(FINAL_DIR) is what
# the views, the hand-off, the checks and sign-off read. Included by the top Makefile after
# flow/layout.mk, whose stage macros it uses.

ECO_START_COMMIT := 6196c31
ECO_START_THREADS := 8
ECO_START_SRC := $(BUILD)/release_3.0/src
ECO_START := $(ECO_START_SRC)/$(BUILD)/layout
ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/$(LEVEL).patch.v
ECO_PATCH_REPORT := eco/$(LEVEL).patch.txt
# the patch's cut: new logic keeps this much slack at synthesis once the start net's lateness is
# added, and start nets with less than 60 ps of slack or more than four patch loads meet it through
# a buffer. On the derivative a cut at 80 ps left +5.5 ps of setup at SS after the swaps and one at
# 95 ps +18.0 ps; the one-lane block keeps +20.0 ps at 80.
ECO_GOLDEN_SLACK := $(if $(filter taveta_irc_2l,$(LEVEL)),95,80)
ECO_PATCH_OPTIONS := --golden-slack $(ECO_GOLDEN_SLACK) --isolate-slack 60 --isolate-fanout 4 --tap-slack=-1e9

# start: release 3.0 to its routed layout, in its own tree, built once and never removed here
$(ECO_START)/final.def $(ECO_START)/final.v $(ECO_START)/scan_chains.txt &:
	@git cat-file -e $(ECO_START_COMMIT)^{commit} 2>/dev/null || { echo "eco: commit $(ECO_START_COMMIT) of release 3.0 is not in this clone"; exit 1; }
	@if [ ! -d $(ECO_START_SRC) ]; then \
	  mkdir -p $(dir $(ECO_START_SRC)) && git archive --prefix=src/ $(ECO_START_COMMIT) | tar -x -C $(dir $(ECO_START_SRC)); fi
	cd $(ECO_START_SRC) && env -u MAKEFLAGS -u MFLAGS $(MAKE) LEVEL=$(LEVEL) route THREADS=$(ECO_START_THREADS)

# arrivals at SS of the start layout and of the new synthesis, which the patch's cut reads
$(ECO_DIR)/start_arrivals.txt: flow/eco_arrivals.tcl $(ECO_START)/final.def
	@mkdir -p $(@D)
	$(call run_layout_stage,start_arrivals,eco_arrivals,$(LAYOUT_THREADS))

$(ECO_DIR)/start_arrivals.txt: LAYOUT_DIR := $(ECO_DIR)
$(ECO_DIR)/start_arrivals.txt: STAGE_ENV = ARRIVAL_DB=$(ECO_START)/final.odb ARRIVAL_SPEF=$(ECO_START)/11_eco.spef \
  ARRIVAL_OUT=$(ECO_DIR)/start_arrivals.txt

$(ECO_DIR)/new_arrivals.txt: flow/eco_arrivals.tcl $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	$(call run_layout_stage,new_arrivals,eco_arrivals,$(LAYOUT_THREADS))

$(ECO_DIR)/new_arrivals.txt: LAYOUT_DIR := $(ECO_DIR)
$(ECO_DIR)/new_arrivals.txt: STAGE_ENV = ARRIVAL_NETLIST=$(SYNTH_NETLIST) ARRIVAL_OUT=$(ECO_DIR)/new_arrivals.txt

# The patch is committed. eco-patch makes it again, and eco-patch-check fails when the committed one
# differs from what the start and rtl/ give.
ECO_PATCH_INPUTS = $(ECO_START)/final.v $(SYNTH_NETLIST) $(SYNTH_DIR)/registers.tsv $(ECO_DIR)/start_arrivals.txt \
  $(ECO_DIR)/new_arrivals.txt flow/eco_patch.py

# The cut and the cone's constraints come from a first pass, the cone is synthesized alone, and a
# second pass builds the patch from it.
define make_patch
	@mkdir -p $(ECO_DIR)/cone
	python3 flow/eco_patch.py --start $(ECO_START)/final.v --new $(SYNTH_NETLIST) --registers $(SYNTH_DIR)/registers.tsv \
	  --liberty $(LIBS_SS) --arrivals $(ECO_DIR)/start_arrivals.txt --golden-arrivals $(ECO_DIR)/new_arrivals.txt \
	  $(ECO_PATCH_OPTIONS) --cone-rtl $(ECO_DIR)/cone/cone.sv --cone-sdc $(ECO_DIR)/cone/cone.sdc
	$(call synthesize_cone,$(ECO_DIR)/cone)
	python3 flow/eco_patch.py --start $(ECO_START)/final.v --new $(SYNTH_NETLIST) --registers $(SYNTH_DIR)/registers.tsv \
	  --liberty $(LIBS_SS) --arrivals $(ECO_DIR)/start_arrivals.txt --golden-arrivals $(ECO_DIR)/new_arrivals.txt \
	  $(ECO_PATCH_OPTIONS) --cone-netlist $(ECO_DIR)/cone/cone_synth.v --out $(1) --report $(2)
endef

.PHONY: eco-patch eco-patch-check
eco-patch: $(ECO_PATCH_INPUTS)
	$(call make_patch,$(ECO_PATCH),$(ECO_PATCH_REPORT))
	@git diff --stat -- $(ECO_PATCH) $(ECO_PATCH_REPORT)

eco-patch-check: $(ECO_PATCH_INPUTS)
	$(call make_patch,$(ECO_DIR)/patch.v,$(ECO_DIR)/patch.txt)
	@cmp $(ECO_DIR)/patch.v $(ECO_PATCH) && cmp $(ECO_DIR)/patch.txt $(ECO_PATCH_REPORT) \
	  && echo "eco patch: $(ECO_PATCH) is what the start and rtl/ give" \
	  || { echo "eco patch: FAIL, $(ECO_PATCH) differs from what the start and rtl/ give (make eco-patch)"; exit 1; }

# stage 1: fill out, patch in, placed on free sites, registers on the clock tree and in the chains
$(FINAL_DIR)/1_apply.sha: FORCE $(ECO_START)/final.def
	$(call stamp,flow/eco_apply.py $(ECO_PATCH) $(FLOW_SETTINGS) $(ECO_START)/final.def $(ECO_START)/scan_chains.txt,$(KIT_LEFS))

$(FINAL_DIR)/1_apply.def: $(FINAL_DIR)/1_apply.sha
	@echo "eco stage 1_apply, log in $(FINAL_DIR)/1_apply.log"
	@KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/eco_apply.py --def $(ECO_START)/final.def \
	  --patch $(ECO_PATCH) --chains $(ECO_START)/scan_chains.txt --settings $(FLOW_SETTINGS) \
	  --out $@.new --out-chains $(FINAL_DIR)/scan_chains.txt --nets $(FINAL_DIR)/1_apply_nets.txt \
	  --cells $(FINAL_DIR)/1_apply_cells.txt --removed $(FINAL_DIR)/1_apply_removed.txt \
	  --spares $(FINAL_DIR)/1_apply_spares.txt > $(FINAL_DIR)/1_apply.log 2>&1 && test -s $@.new \
	  || { tail -20 $(FINAL_DIR)/1_apply.log; exit 1; }
	@mv $@.new $@
	@grep -h "^eco apply: [0-9]" $(FINAL_DIR)/1_apply.log

# stage 2: patch placed again with the start fixed, touched nets routed, repaired where the patch
# misses, filled
$(FINAL_DIR)/2_route.sha: FORCE
	$(call stamp,flow/eco_route.tcl $(STAGE_COMMON) $(FUNC_SDC),$(LIBS_FF) $(ROUTE_THREADS))

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(FINAL_DIR)/2_route.sha $(FINAL_DIR)/1_apply.def
	@rm -f $(FINAL_DIR)/runtimes.txt
	$(call run_layout_stage,2_route,eco_route,$(ROUTE_THREADS))

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST): LAYOUT_DIR := $(FINAL_DIR)
$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST): STAGE_ENV = ECO_DEF=$(FINAL_DIR)/1_apply.def \
  ECO_NETS=$(FINAL_DIR)/1_apply_nets.txt ECO_CELLS=$(FINAL_DIR)/1_apply_cells.txt

# the start's slots and floorplan, since no start cell moves
$(FINAL_DIR)/slices.txt $(FINAL_DIR)/floorplan.def &: $(ECO_START)/final.def
	@mkdir -p $(@D)
	cp $(ECO_START)/slices.txt $(FINAL_DIR)/slices.txt
	cp $(ECO_START)/3_spares.def $(FINAL_DIR)/floorplan.def

# equivalence of the patched netlist with the synthesis of rtl/, which the RTL proof takes on
$(ECO_DIR)/equiv/layout.sha: FORCE $(FINAL_NETLIST) $(SYNTH_NETLIST)
	$(call stamp,$(FINAL_NETLIST) $(SYNTH_NETLIST) tools/eq_job.py tools/tools.mk,$(LIBS_SS))

$(ECO_DIR)/equiv/layout.pass: $(ECO_DIR)/equiv/layout.sha
	@rm -f $@
	$(call prove_netlist,$(ECO_DIR)/equiv/layout,$(FINAL_NETLIST))
	@touch $@

# the patched layout's own checks that need no sign-off run: the floorplan, spare and fetch targets
# against the start's floorplan, and the bit slices
.PHONY: eco-start eco-route eco-equiv eco-checks
eco-start: $(ECO_START)/final.def
eco-route: $(FINAL_DEF) $(FINAL_DIR)/slices.txt
eco-equiv: $(ECO_DIR)/equiv/layout.pass

eco-checks: $(FINAL_DEF) $(FINAL_DIR)/slices.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECK_STEPS="check-slices check-final-targets" \
	  CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) SLICE_SLOTS=$(FINAL_DIR)/slices.txt \
	  FLOORPLAN_DEF=$(FINAL_DIR)/floorplan.def SCAN_CHAINS=$(FINAL_DIR)/scan_chains.txt

# the [frozen] table of the level's sign-off configuration, committed as signoff/LEVEL.frozen.toml
.PHONY: eco-frozen
eco-frozen: $(FINAL_DIR)/1_apply.def flow/eco_frozen.py
	python3 flow/eco_frozen.py --level $(LEVEL) --start $(ECO_START)/final.def --removed $(FINAL_DIR)/1_apply_removed.txt \
	  --cells $(FINAL_DIR)/1_apply_cells.txt --out signoff/$(LEVEL).frozen.toml
	@git diff --stat -- signoff/$(LEVEL).frozen.toml

# the patch, its registers and buffers, the swapped start cells and the spares used, coloured by
# highlight groups, which need the GUI
ECO_CELLS_PNG := $(FINAL_DIR)/eco_cells.png

$(ECO_CELLS_PNG): flow/eco_image.tcl $(FINAL_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ \
	  ECO_CELLS=$(FINAL_DIR)/1_apply_cells.txt ECO_SWAPPED=$(FINAL_DIR)/2_route_swapped.txt \
	  ECO_SPARES=$(FINAL_DIR)/1_apply_spares.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_settings -no_init -exit flow/eco_image.tcl > $(FINAL_DIR)/eco_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/eco_image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep -h "^eco picture: " $(FINAL_DIR)/eco_image.log
	@echo "picture of the patch in $@"

$(ECO_CELLS_PNG): LAYOUT_DIR := $(FINAL_DIR)

.PHONY: eco-image
eco-image: $(ECO_CELLS_PNG)

# the worst setup path at SS into d_value, the pivot comparator's register
$(FINAL_DIR)/comparator_path.rpt: flow/eco_paths.tcl $(FINAL_ODB)
	$(call run_layout_stage,comparator_path,eco_paths,$(LAYOUT_THREADS))

$(FINAL_DIR)/comparator_path.rpt: LAYOUT_DIR := $(FINAL_DIR)
$(FINAL_DIR)/comparator_path.rpt: STAGE_ENV = PATH_REPORT=$(FINAL_DIR)/comparator_path.rpt

.PHONY: comparator-report
comparator-report: $(FINAL_DIR)/comparator_path.rpt

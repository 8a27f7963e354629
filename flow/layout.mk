# Layout from the synthesized netlist to detailed placement, included by the top Makefile, whose
# kit views, netlist and constraints it takes. PNR comes from tools/tools.mk.

LAYOUT_DIR := $(BUILD)/layout
# the released layout, which the views, the hand-off and the checks read; the top Makefile may name
# another folder than the flow's own
FINAL_DIR ?= $(LAYOUT_DIR)
LAYOUT_THREADS ?= $(THREADS)
PLACE_THREADS ?= $(THREADS)
ROUTE_THREADS ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3

PLACED_DEF := $(LAYOUT_DIR)/7_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/7_detail_place.v

LAYOUT_SCRIPTS := $(FLOW_SETTINGS) $(addprefix flow/,common.tcl floorplan.tcl power_grid.tcl scan_swap.tcl spares.py \
  bit_slices.tcl global_place.tcl scan_stitch.tcl port_buffers.tcl detail_place.tcl placed_timing.tcl)
# Each level places its pins as its released abstract has them.
RELEASED_LEF := $(if $(filter taveta_irc,$(LEVEL)),views/taveta_irc.lef,views_2l/taveta_irc.lef)

LAYOUT_ENV = FLOW_SETTINGS=$(FLOW_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  FUNC_SDC=$(FUNC_SDC) KIT_LEFS="$(KIT_LEFS)" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)"

# $(1) stage, $(2) script, $(3) threads; the log keeps the whole output and runtimes.txt the time
# of each stage
define run_layout_stage
@mkdir -p $(LAYOUT_DIR)
@echo "layout stage $(1), log in $(LAYOUT_DIR)/$(1).log"
@start=$$(date +%s); \
$(LAYOUT_ENV) $(STAGE_ENV) LAYOUT_THREADS=$(3) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
  || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/runtimes.txt; \
grep -h "^[a-z ]*: " $(LAYOUT_DIR)/$(1).log || true
endef

$(LAYOUT_DIR)/inputs.sha: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(LAYOUT_SCRIPTS) $(RELEASED_LEF) $(SYNTH_NETLIST) $(FUNC_SDC),$(KIT_LEFS) $(LIBS_SS) $(SPARE_GRID_MARGIN))

# The netlist is followed through the stamp, which holds its hash, so that a synthesis that writes the
# same netlist again leaves the layout alone.
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/inputs.sha
	@rm -f $(LAYOUT_DIR)/runtimes.txt
	$(call run_layout_stage,1_floorplan,floorplan,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_layout_stage,2_scan_swap,scan_swap,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/3_bit_slices.odb: $(LAYOUT_DIR)/2_scan_swap.odb
	$(call run_layout_stage,3_bit_slices,bit_slices,$(LAYOUT_THREADS))

# The derivative's grid keeps 0.5 um under the distance limit: its first grid left 19.84 um at the
# grid points and 20.00 um at the clusters' centres.
SPARE_GRID_MARGIN := $(if $(filter taveta_irc_2l,$(LEVEL)),0.5)

# The spare cells are placed before global placement, on a grid of free rows beside the slices,
# so that placement works around them and the tree reaches the spare flops. The database passes
# to the spare script and back as DEF.
$(LAYOUT_DIR)/3_spares.def: $(LAYOUT_DIR)/3_bit_slices.odb
	@echo "layout stage 3_spares, log in $(LAYOUT_DIR)/3_spares.log"
	@start=$$(date +%s); KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/spares.py \
	  --def-in $(LAYOUT_DIR)/3_bit_slices.def --def-out $@.new $(if $(SPARE_GRID_MARGIN),--margin $(SPARE_GRID_MARGIN)) > $(LAYOUT_DIR)/3_spares.log 2>&1 && test -s $@.new \
	  || { tail -20 $(LAYOUT_DIR)/3_spares.log; exit 1; }; \
	echo "3_spares $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/runtimes.txt
	@mv $@.new $@
	@grep -h "^spares: " $(LAYOUT_DIR)/3_spares.log || true

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/3_spares.def
	$(call run_layout_stage,4_global_place,global_place,$(PLACE_THREADS))

$(LAYOUT_DIR)/5_scan_stitch.odb: $(LAYOUT_DIR)/4_global_place.odb
	$(call run_layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/6_port_buffers.odb: $(LAYOUT_DIR)/5_scan_stitch.odb
	$(call run_layout_stage,6_port_buffers,port_buffers,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/7_detail_place.odb: $(LAYOUT_DIR)/6_port_buffers.odb
	$(call run_layout_stage,7_detail_place,detail_place,$(PLACE_THREADS))

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/7_detail_place.odb ;

$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_DIR)/7_detail_place.odb
	$(call run_layout_stage,placed_timing,placed_timing,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/7_detail_place.png: flow/layout_image.tcl $(PLACED_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(LAYOUT_DIR)/image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@echo "picture of the placed design in $@"

.PHONY: floorplan place check-targets
floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/placed_timing.rpt $(LAYOUT_DIR)/7_detail_place.png

check-targets: $(PLACED_DEF) flow/check_targets.py
	@KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/check_targets.py --settings $(FLOW_SETTINGS) \
	  --start $(LAYOUT_DIR)/3_spares.def --placed $(PLACED_DEF) --slots $(LAYOUT_DIR)/slices.txt \
	  > $(LAYOUT_DIR)/check_targets.log 2>&1; \
	status=$$?; grep "^PASS\|^FAIL\|^check_targets" $(LAYOUT_DIR)/check_targets.log; \
	test $$status -eq 0 || { echo "check_targets ended with status $$status"; exit 1; }

# From the placed design to GDS. Each stage has a stamp of its own scripts and settings, so that a
# change after placement redoes only the stages from there on.
FINAL_ODB := $(FINAL_DIR)/final.odb
FINAL_DEF := $(FINAL_DIR)/final.def
FINAL_NETLIST := $(FINAL_DIR)/final.v
FINAL_GDS := $(FINAL_DIR)/final.gds
FINAL_PNG := $(FINAL_DIR)/final.png
ROUTED_ODB := $(LAYOUT_DIR)/final.odb
READY_REPORT := $(FINAL_DIR)/ready_paths.txt
STAGE_COMMON := flow/common.tcl $(FLOW_SETTINGS)

$(LAYOUT_DIR)/8_clock_tree.sha: FORCE
	$(call stamp,flow/clock_tree.tcl flow/scan_order.tcl $(STAGE_COMMON) $(FUNC_SDC),$(LIBS_FF))

$(LAYOUT_DIR)/8_clock_tree.odb: $(LAYOUT_DIR)/8_clock_tree.sha $(LAYOUT_DIR)/7_detail_place.odb
	$(call run_layout_stage,8_clock_tree,clock_tree,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/9_global_route.sha: FORCE
	$(call stamp,flow/global_route.tcl $(STAGE_COMMON) $(FUNC_SDC),$(LIBS_FF))

$(LAYOUT_DIR)/9_global_route.odb: $(LAYOUT_DIR)/9_global_route.sha $(LAYOUT_DIR)/8_clock_tree.odb
	$(call run_layout_stage,9_global_route,global_route,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/10_detail_route.sha: FORCE
	$(call stamp,flow/detail_route.tcl $(STAGE_COMMON),$(ROUTE_THREADS))

$(LAYOUT_DIR)/10_detail_route.odb: $(LAYOUT_DIR)/10_detail_route.sha $(LAYOUT_DIR)/9_global_route.odb
	$(call run_layout_stage,10_detail_route,detail_route,$(ROUTE_THREADS))

# The routed design is extracted and timed at SS and FF, and repaired only where it misses.
$(LAYOUT_DIR)/11_eco.sha: FORCE
	$(call stamp,flow/eco_check.tcl flow/eco.tcl $(STAGE_COMMON) $(FUNC_SDC),$(LIBS_FF) $(ROUTE_THREADS))

$(LAYOUT_DIR)/11_eco.odb: $(LAYOUT_DIR)/11_eco.sha $(LAYOUT_DIR)/10_detail_route.odb
	$(call run_layout_stage,11_eco_check,eco_check,$(LAYOUT_THREADS))
	$(call run_layout_stage,11_eco,eco,$(ROUTE_THREADS))

# SLVT cells go back to LVT on the routed design, which keeps its wires, since twins share a footprint.
$(LAYOUT_DIR)/11_vt.sha: FORCE
	$(call stamp,flow/vt_recover.tcl $(STAGE_COMMON) $(FUNC_SDC),$(LIBS_FF))

$(LAYOUT_DIR)/11_vt.odb: $(LAYOUT_DIR)/11_vt.sha $(LAYOUT_DIR)/11_eco.odb
	$(call run_layout_stage,11_vt,vt_recover,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/12_finish.sha: FORCE
	$(call stamp,flow/finish.tcl $(STAGE_COMMON),)

$(ROUTED_ODB): $(LAYOUT_DIR)/12_finish.sha $(LAYOUT_DIR)/11_vt.odb
	$(call run_layout_stage,12_finish,finish,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(ROUTED_ODB) ;

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	@echo "GDS merge, log in $(FINAL_DIR)/merge_gds.log"
	@KIT_LEFS="$(KIT_LEFS)" $(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) \
	  --out $@ > $(FINAL_DIR)/merge_gds.log 2>&1 || { tail -20 $(FINAL_DIR)/merge_gds.log; exit 1; }
	@grep -h "^[a-z ]*: " $(FINAL_DIR)/merge_gds.log || true

$(FINAL_PNG): flow/layout_image.tcl $(FINAL_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(FINAL_DIR)/final_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/final_image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@echo "picture of the routed design in $@"

$(FINAL_PNG): LAYOUT_DIR := $(FINAL_DIR)

# The units are coloured by highlight groups, which need the GUI, run here without a display.
UNITS_PNG := $(FINAL_DIR)/units.png

$(UNITS_PNG): flow/unit_image.tcl $(FINAL_DEF)
	@$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_settings -no_init -exit flow/unit_image.tcl > $(FINAL_DIR)/units_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/units_image.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep -h "^unit picture: " $(FINAL_DIR)/units_image.log
	@echo "picture of the units in $@"

$(UNITS_PNG): LAYOUT_DIR := $(FINAL_DIR)

.PHONY: unit-image
unit-image: $(UNITS_PNG)

.PHONY: clock-tree global-route eco vt route gds
clock-tree: $(LAYOUT_DIR)/8_clock_tree.odb
global-route: $(LAYOUT_DIR)/9_global_route.odb
eco: $(LAYOUT_DIR)/11_eco.odb
vt: $(LAYOUT_DIR)/11_vt.odb
route: $(ROUTED_ODB)
gds: $(FINAL_GDS) $(FINAL_PNG)

# Hand-off views from the final database, one corner or mode a session. The driving cells are left
# out of the SDC for the timing views, because the tool would count the clock port's driver into
# every arc. The SDC of each mode keeps them.
VIEWS_DIR := $(FINAL_DIR)/views
VIEWS := $(addprefix $(VIEWS_DIR)/taveta_irc,.lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

$(VIEWS_DIR)/func_views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/taveta_irc_ss.lib $(VIEWS_DIR)/taveta_irc_ff.lib: flow/views.tcl $(VIEWS_DIR)/func_views.sdc $(FINAL_ODB)
	$(call run_layout_stage,views_$(VIEW_CORNER),views,$(LAYOUT_THREADS))

# the view stages read the released layout
$(VIEWS_DIR)/taveta_irc_ss.lib $(VIEWS_DIR)/taveta_irc_ff.lib $(VIEWS_DIR)/taveta_irc_func.sdc \
  $(VIEWS_DIR)/taveta_irc_shift.sdc $(READY_REPORT): LAYOUT_DIR := $(FINAL_DIR)
$(VIEWS_DIR)/taveta_irc_ss.lib: VIEW_CORNER = ss
$(VIEWS_DIR)/taveta_irc_ff.lib: VIEW_CORNER = ff
$(VIEWS_DIR)/taveta_irc_ss.lib: STAGE_ENV = VIEW_CORNER=ss VIEW_LIBS="$(LIBS_SS)" VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/func_views.sdc
$(VIEWS_DIR)/taveta_irc_ff.lib: STAGE_ENV = VIEW_CORNER=ff VIEW_LIBS="$(LIBS_FF)" VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/func_views.sdc
$(VIEWS_DIR)/taveta_irc_%.spef $(VIEWS_DIR)/taveta_irc_%_ports.txt: $(VIEWS_DIR)/taveta_irc_%.lib ;
$(VIEWS_DIR)/taveta_irc.lef: $(VIEWS_DIR)/taveta_irc_ss.lib ;

$(VIEWS_DIR)/taveta_irc_func.sdc $(VIEWS_DIR)/taveta_irc_shift.sdc: flow/handoff_sdc.tcl $(VIEWS_DIR)/taveta_irc_ss.spef
	$(call run_layout_stage,views_$(VIEW_MODE)_sdc,handoff_sdc,$(LAYOUT_THREADS))

$(VIEWS_DIR)/taveta_irc_func.sdc: VIEW_MODE = func
$(VIEWS_DIR)/taveta_irc_shift.sdc: VIEW_MODE = shift
$(VIEWS_DIR)/taveta_irc_func.sdc: STAGE_ENV = VIEW_MODE=func VIEW_MODE_SDC=$(FUNC_SDC) VIEW_SPEF=$(VIEWS_DIR)/taveta_irc_ss.spef VIEWS_DIR=$(VIEWS_DIR)
$(VIEWS_DIR)/taveta_irc_shift.sdc: STAGE_ENV = VIEW_MODE=shift VIEW_MODE_SDC=$(SHIFT_SDC) VIEW_SPEF=$(VIEWS_DIR)/taveta_irc_ss.spef VIEWS_DIR=$(VIEWS_DIR)

$(VIEWS_DIR)/taveta_irc.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEWS) $(FINAL_GDS)

# setup slack from the detector's ready to every unit that it reaches, at SS on the final layout

$(READY_REPORT): flow/ready_paths.tcl $(VIEWS_DIR)/taveta_irc_ss.spef
	$(call run_layout_stage,ready_paths,ready_paths,$(LAYOUT_THREADS))

$(READY_REPORT): STAGE_ENV = READY_SPEF=$(VIEWS_DIR)/taveta_irc_ss.spef READY_REPORT=$(READY_REPORT)

.PHONY: ready-report
ready-report: $(READY_REPORT)

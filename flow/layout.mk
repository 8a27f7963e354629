# Layout from the synthesized netlist to detailed placement, included by the top Makefile, whose
# kit views, netlist and constraints it takes. PNR comes from tools/tools.mk.

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_THREADS ?= $(THREADS)
PLACE_THREADS ?= $(THREADS)
OPENROAD ?= openroad

PLACED_DEF := $(LAYOUT_DIR)/7_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/7_detail_place.v

LAYOUT_SCRIPTS := $(addprefix flow/,settings.tcl common.tcl floorplan.tcl power_grid.tcl scan_swap.tcl \
  bit_slices.tcl global_place.tcl scan_stitch.tcl port_buffers.tcl detail_place.tcl placed_timing.tcl)
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  FUNC_SDC=$(FUNC_SDC) KIT_LEFS="$(KIT_LEFS)" LIBS_SS="$(LIBS_SS)"

# $(1) stage, $(2) script, $(3) threads; the log keeps the whole output and runtimes.txt the time
# of each stage
define run_layout_stage
@mkdir -p $(LAYOUT_DIR)
@echo "layout stage $(1), log in $(LAYOUT_DIR)/$(1).log"
@start=$$(date +%s); \
$(LAYOUT_ENV) LAYOUT_THREADS=$(3) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
  || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/runtimes.txt; \
grep -h "^[a-z ]*: " $(LAYOUT_DIR)/$(1).log || true
endef

$(LAYOUT_DIR)/inputs.sha: FORCE
	$(call stamp,$(LAYOUT_SCRIPTS) $(SYNTH_NETLIST) $(FUNC_SDC),$(KIT_LEFS) $(LIBS_SS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/inputs.sha $(SYNTH_NETLIST)
	@rm -f $(LAYOUT_DIR)/runtimes.txt
	$(call run_layout_stage,1_floorplan,floorplan,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_layout_stage,2_scan_swap,scan_swap,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/3_bit_slices.odb: $(LAYOUT_DIR)/2_scan_swap.odb
	$(call run_layout_stage,3_bit_slices,bit_slices,$(LAYOUT_THREADS))

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/3_bit_slices.odb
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
	@KIT_LEFS="$(KIT_LEFS)" $(OPENROAD) -python -exit flow/check_targets.py --settings flow/settings.tcl \
	  --start $(LAYOUT_DIR)/2_scan_swap.def --placed $(PLACED_DEF) --slots $(LAYOUT_DIR)/slices.txt \
	  > $(LAYOUT_DIR)/check_targets.log 2>&1; \
	status=$$?; grep "^PASS\|^FAIL\|^check_targets" $(LAYOUT_DIR)/check_targets.log; \
	test $$status -eq 0 || { echo "check_targets ended with status $$status"; exit 1; }

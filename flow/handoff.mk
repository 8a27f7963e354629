# Hand-off folder from the final database, and its read-back in fresh timing sessions. Included by
# the top Makefile after flow/layout.mk, whose views and final files it takes.

# The guard lets a sub-make name this file with -f whether or not the Makefile includes it.
ifndef HANDOFF_MK
HANDOFF_MK := 1

HANDOFF_DIR := $(BUILD)/handoff
READBACK_DIR := $(BUILD)/handoff_readback
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/taveta_irc,.lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
HANDOFF_PLACEMENT := $(addprefix $(HANDOFF_DIR)/placement/,bit_slices.tcl common.tcl)
# the reference model of the release, which the top Makefile takes from the patched copy
MODEL_DIR ?= model
HANDOFF_MODEL := $(patsubst $(MODEL_DIR)/%,$(HANDOFF_DIR)/model/%,$(wildcard $(MODEL_DIR)/*.py $(MODEL_DIR)/tests/*.py))
HANDOFF_FILES := $(HANDOFF_DIR)/taveta_irc.gds $(HANDOFF_VIEWS) $(HANDOFF_DIR)/taveta_irc_scan_chains.txt \
  $(HANDOFF_DIR)/taveta_irc_pins.rst $(HANDOFF_PLACEMENT) $(HANDOFF_DIR)/placement/settings.tcl $(HANDOFF_DIR)/placement/slices.txt $(HANDOFF_MODEL)

# The router's provenance line is left out, so that the text views compare equal to their committed
# copies whatever the tool's build.
$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	sed '/^[#/* ]*generated-by: /d' $< > $@

$(HANDOFF_DIR)/taveta_irc.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PLACEMENT): $(HANDOFF_DIR)/placement/%: flow/%
	@mkdir -p $(@D)
	cp $< $@

# the level's own settings, under the name that the placement script sources
$(HANDOFF_DIR)/placement/settings.tcl: $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/placement/slices.txt: $(FINAL_ODB) $(FINAL_DIR)/slices.txt
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/slices.txt $@

$(HANDOFF_MODEL): $(HANDOFF_DIR)/model/%: $(MODEL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# chains as the final database holds them, after every repair
$(HANDOFF_DIR)/taveta_irc_scan_chains.txt: flow/handoff_scan_chains.tcl $(FINAL_ODB)
	@mkdir -p $(@D)
	$(call run_layout_stage,handoff_scan_chains,handoff_scan_chains,$(LAYOUT_THREADS))

$(HANDOFF_DIR)/taveta_irc_scan_chains.txt: STAGE_ENV = HANDOFF_CHAINS=$(HANDOFF_DIR)/taveta_irc_scan_chains.txt
$(HANDOFF_DIR)/taveta_irc_scan_chains.txt: LAYOUT_DIR := $(FINAL_DIR)

# pin table of the final DEF, the same tables as in the integration notes
$(HANDOFF_DIR)/taveta_irc_pins.rst: flow/handoff_pin_table.py $(FINAL_DEF)
	@mkdir -p $(@D)
	python3 flow/handoff_pin_table.py --def $(FINAL_DEF) --source "released layout" > $@

# The manifest is written last. A file that it cannot name, or one left in the folder from an earlier
# hand-off, fails it.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff_manifest.py FORCE
	@rm -f $@
	@python3 flow/handoff_manifest.py --dir $(HANDOFF_DIR) --out $@ $(HANDOFF_FILES)

.PHONY: handoff-files handoff-readback pin-table release-views
handoff-files: $(HANDOFF_DIR)/MANIFEST.txt

# Read-back of the folder as it stands. A step reads only the hand-off files (and the flow's port
# report for the comparison), so a missing or damaged file fails it.
READBACK_STEPS := files lef liberty-ss liberty-ff netlist-func-ss netlist-shift-ss netlist-func-ff
READBACK_OPTIMISM_PS := 5
READBACK_TOLERANCE_PS := 2

# Each step is a new session of the router's timer. OpenSTA reads the same files, but it took some
# arcs of multi-input cells (OA331x1) up to 6 ps faster than the router's timer, which fails the
# netlist steps' tolerance.
READBACK_TIMER ?= $(PNR)

# $(1) step, $(2) command
define run_readback
@mkdir -p $(READBACK_DIR)
@echo "read-back $(1), log in $(READBACK_DIR)/$(1).log"
@$(2) > $(READBACK_DIR)/$(1).log 2>&1; status=$$?; grep -h '^readback' $(READBACK_DIR)/$(1).log; \
  test $$status -eq 0 || { grep -h -i 'error' $(READBACK_DIR)/$(1).log | tail -5; exit 1; }
endef

readback-files:
	$(call run_readback,files,python3 flow/handoff_read_files.py --dir $(HANDOFF_DIR) --chains 16)

readback-lef:
	$(call run_readback,lef,READBACK_TECH_LEF=$(TECH_LEF) READBACK_LEF=$(HANDOFF_DIR)/taveta_irc.lef \
	  READBACK_NETLIST=$(HANDOFF_DIR)/taveta_irc.v $(READBACK_TIMER) flow/handoff_read_lef.tcl)

readback-liberty-%:
	$(call run_readback,liberty-$*,READBACK_CORNER=$* READBACK_WORK=$(READBACK_DIR)/liberty_$* \
	  READBACK_LIB=$(HANDOFF_DIR)/taveta_irc_$*.lib READBACK_NETLIST=$(HANDOFF_DIR)/taveta_irc.v \
	  READBACK_SDC=$(HANDOFF_DIR)/taveta_irc_func.sdc READBACK_PORTS=$(VIEWS_DIR)/taveta_irc_$*_ports.txt \
	  READBACK_OPTIMISM_PS=$(READBACK_OPTIMISM_PS) $(READBACK_TIMER) flow/handoff_read_liberty.tcl)

# The flow's figures exist for both modes at SS; at FF the netlist is only read and timed.
readback-netlist-%: readback_mode = $(word 1,$(subst -, ,$*))
readback-netlist-%: readback_corner = $(word 2,$(subst -, ,$*))
readback-netlist-%:
	$(call run_readback,netlist-$*,READBACK_MODE=$(readback_mode) READBACK_CORNER=$(readback_corner) \
	  READBACK_LIBS="$(LIBS_$(call uppercase,$(readback_corner)))" READBACK_NETLIST=$(HANDOFF_DIR)/taveta_irc.v \
	  READBACK_SPEF=$(HANDOFF_DIR)/taveta_irc_$(readback_corner).spef READBACK_SDC=$(HANDOFF_DIR)/taveta_irc_$(readback_mode).sdc \
	  READBACK_FLOW_SLACK=$(if $(filter ss,$(readback_corner)),$(VIEWS_DIR)/taveta_irc_$(readback_mode)_slack.txt) \
	  READBACK_TOLERANCE_PS=$(READBACK_TOLERANCE_PS) $(READBACK_TIMER) flow/handoff_read_netlist.tcl)

uppercase = $(subst s,S,$(subst f,F,$(subst t,T,$(1))))

# every step runs, also after one has failed
handoff-readback:
	@passed=0; failed=0; \
	for step in $(READBACK_STEPS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f flow/handoff.mk --no-print-directory readback-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "read-back $$step: FAIL"; \
	  fi; \
	done; \
	echo "handoff read-back: $$passed passed, $$failed failed"; test $$failed -eq 0

# pin table of the integration notes, from the final DEF
PIN_TABLE_SOURCE ?= build at commit $(shell git describe --always --dirty)

pin-table: $(FINAL_DEF)
	python3 flow/handoff_pin_table.py --def $(FINAL_DEF) --doc doc/integration.rst --source "$(PIN_TABLE_SOURCE)"

# The release's text views are committed in the level's views folder (views/ or views_2l/), and sign-off compares them with the ones just built.
RELEASE_VIEWS := taveta_irc.lef taveta_irc_ss.lib taveta_irc_ff.lib taveta_irc_func.sdc taveta_irc_shift.sdc \
  taveta_irc_pins.rst taveta_irc_scan_chains.txt

release-views: $(addprefix $(HANDOFF_DIR)/,$(RELEASE_VIEWS))
	@mkdir -p $(VIEWS_FOLDER)
	cp $^ $(VIEWS_FOLDER)/

endif

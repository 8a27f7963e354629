# equivalence of the synthesized netlist with the RTL of release 1.2, unit by unit
RELEASE_OLD := 6c0de11
RELEASE_OLD_PATCHES := eco/floor.patch eco/defaults.patch
RELEASE_OLD_DIR := $(BUILD)/release_1.2
RELEASE_PROOF_DIR := $(BUILD)/equiv/release
RELEASE_PROOF_POINTS := tools/release_proof.txt
RELEASE_PROOF_TIMEOUT := 600

.PHONY: equiv-release

# The sources are made again from git on every call and stamped by their content. The patches also change
# the bench, cases and model, which are not taken from the commit, so only their rtl/ parts are applied.
$(RELEASE_OLD_DIR)/src.sha: FORCE
	@rm -rf $(RELEASE_OLD_DIR)/src && mkdir -p $(RELEASE_OLD_DIR)/src
	@git archive --output=$(RELEASE_OLD_DIR)/src.tar $(RELEASE_OLD) rtl eco
	@tar -xf $(RELEASE_OLD_DIR)/src.tar -C $(RELEASE_OLD_DIR)/src && rm $(RELEASE_OLD_DIR)/src.tar
	@cd $(RELEASE_OLD_DIR)/src && for patch in $(RELEASE_OLD_PATCHES); do \
	  test -f $$patch || { echo "release 1.2: no patch $$patch"; exit 1; }; \
	  awk '/^diff --git /{keep = ($$3 ~ /^a\/rtl\//)} keep' $$patch > rtl.patch; \
	  test -s rtl.patch || { echo "release 1.2: $$patch changes no RTL"; exit 1; }; \
	  patch -p1 --forward --batch --quiet < rtl.patch || { echo "release 1.2: $$patch does not apply"; exit 1; }; \
	done; rm -f rtl.patch
	$(call stamp,$(RELEASE_OLD_DIR)/src/rtl/*.sv,$(RELEASE_OLD) $(RELEASE_OLD_PATCHES))

$(BUILD)/equiv/release.sha: FORCE $(SYNTH_NETLIST) $(RELEASE_OLD_DIR)/src.sha
	$(call stamp,$(SYNTH_NETLIST) $(EQUIV_RTL_INPUTS) $(RTL_FILES) $(FUNC_SDC) $(RELEASE_OLD_DIR)/src.sha \
	  tools/prove_release.py tools/release_proof.mk $(RELEASE_PROOF_POINTS),$(LIBS_SS) $(EQUIV_WALL))

$(BUILD)/equiv/release.pass: $(BUILD)/equiv/release.sha
	@rm -f $@
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL of release 1.2 by units, logs in $(RELEASE_PROOF_DIR)"
	@rm -rf $(RELEASE_PROOF_DIR) && mkdir -p $(RELEASE_PROOF_DIR)
	@timeout $(RELEASE_PROOF_TIMEOUT) python3 tools/prove_release.py --top $(TOP) --synth-dir $(SYNTH_DIR) \
	  --work $(RELEASE_PROOF_DIR) --sdc $(FUNC_SDC) --sources "$(RTL_FILES)" --golden-rtl $(RELEASE_OLD_DIR)/src/rtl \
	  --points $(RELEASE_PROOF_POINTS) --synth "$(SYNTH)" --equiv "$(EQUIV)" --remove-port scan_out --hold scan_en=0 \
	  --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) $(LIBS_SS); \
	  status=$$?; test $$status -ne 124 || echo "prove_release: no answer within $(RELEASE_PROOF_TIMEOUT) s"; \
	  test $$status -eq 0 || { cat $(RELEASE_PROOF_DIR)/summary.txt 2>/dev/null; exit $$status; }
	@touch $@

equiv-release: $(BUILD)/equiv/release.pass
	@cat $(RELEASE_PROOF_DIR)/summary.txt

# equivalence of the synthesized netlist with the RTL of release 3.0, unit by unit, at either level
RELEASE_30 := 6196c31
# release 3.0's RTL alone, apart from the tree in which the ECO rebuilds its layout
RELEASE_30_DIR := $(BUILD)/equiv/rtl_3.0
RELEASE_30_GOLDEN ?= $(RELEASE_30_DIR)/src/rtl
RELEASE_30_PROOF_DIR := $(BUILD)/equiv/release_3.0
RELEASE_30_POINTS := tools/release_3_0_proof.txt

.PHONY: equiv-rtl-3.0

# The derivative's top of release 3.0 stands in its rtl_2l/ and takes the place of the one-lane top.
$(RELEASE_30_DIR)/src.sha: FORCE
	@rm -rf $(RELEASE_30_DIR)/src && mkdir -p $(RELEASE_30_DIR)/src
	@git archive $(RELEASE_30) rtl rtl_2l | tar -x -C $(RELEASE_30_DIR)/src
	$(if $(filter taveta_irc_2l,$(LEVEL)),@cp $(RELEASE_30_DIR)/src/rtl_2l/taveta_irc.sv $(RELEASE_30_DIR)/src/rtl/taveta_irc.sv)
	$(call stamp,$(RELEASE_30_DIR)/src/rtl/*.sv,$(RELEASE_30) $(LEVEL))

$(BUILD)/equiv/release_3.0.sha: FORCE $(SYNTH_NETLIST) $(RELEASE_30_DIR)/src.sha
	$(call stamp,$(SYNTH_NETLIST) $(EQUIV_RTL_INPUTS) $(RTL_FILES) $(FUNC_SDC) $(RELEASE_30_DIR)/src.sha \
	  $(wildcard $(RELEASE_30_GOLDEN)/*.sv) tools/prove_release.py tools/release_proof.mk $(RELEASE_30_POINTS),$(LIBS_SS) $(EQUIV_WALL) $(RELEASE_30_GOLDEN))

$(BUILD)/equiv/release_3.0.pass: $(BUILD)/equiv/release_3.0.sha
	@rm -f $@
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL of release 3.0 in $(RELEASE_30_GOLDEN) by units, logs in $(RELEASE_30_PROOF_DIR)"
	@rm -rf $(RELEASE_30_PROOF_DIR) && mkdir -p $(RELEASE_30_PROOF_DIR)
	@timeout $(RELEASE_PROOF_TIMEOUT) python3 tools/prove_release.py --top $(TOP) --synth-dir $(SYNTH_DIR) \
	  --work $(RELEASE_30_PROOF_DIR) --sdc $(FUNC_SDC) --sources "$(RTL_FILES)" --golden-rtl $(RELEASE_30_GOLDEN) \
	  --points $(RELEASE_30_POINTS) --synth "$(SYNTH)" --equiv "$(EQUIV)" --remove-port scan_out --hold scan_en=0 \
	  --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) $(LIBS_SS); \
	  status=$$?; test $$status -ne 124 || echo "prove_release: no answer within $(RELEASE_PROOF_TIMEOUT) s"; \
	  test $$status -eq 0 || { cat $(RELEASE_30_PROOF_DIR)/summary.txt 2>/dev/null; exit $$status; }
	@touch $@

equiv-rtl-3.0: $(BUILD)/equiv/release_3.0.pass
	@cat $(RELEASE_30_PROOF_DIR)/summary.txt

# commands of the synthesis, layout, simulation and equivalence tools
SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

# one line each, folded into the stage stamps so that a new tool version redoes the stage
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; poppy --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# synthesis: flat netlist for layout, netlist by units and unit borders for the equivalence proof, reports
define synthesize
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_LIBS="$(LIBS_SS)" SYNTH_SOURCES="$(RTL_FILES)" \
	  $(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-9]|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# what the proof against the RTL reads besides the flat netlist and the RTL
EQUIV_RTL_INPUTS = tools/prove_rtl.py tools/eq_job.py tools/synth.tcl tools/tools.mk \
  $(SYNTH_DIR)/$(TOP).units.v $(SYNTH_DIR)/borders.txt $(SYNTH_DIR)/choices.txt

# The flow's last netlist is proved against the RTL in two steps: the synthesized netlist against the
# RTL one unit at a time, then the last netlist against the synthesized one. In every job scan_en is
# held low and scan_out is left out.
define prove_rtl
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL by units, logs in $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tools/prove_rtl.py --top $(TOP) --synth-dir $(SYNTH_DIR) --work $(1) --sdc $(FUNC_SDC) \
	  --sources "$(RTL_FILES)" --synth "$(SYNTH)" --equiv "$(EQUIV)" --remove-port scan_out --hold scan_en=0 \
	  --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) $(LIBS_SS)
endef

define prove_netlist
	@echo "equivalence of $(2) with $(SYNTH_NETLIST), logs in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@python3 tools/eq_job.py --top $(TOP) --netlist $(2) --golden-netlist $(SYNTH_NETLIST) --work $(1) \
	  --remove-port scan_out --hold scan_en=0 --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) $(LIBS_SS)
	@$(call run_eqcheck,$(1))
endef

# eqcheck refuses a path through a link, so it runs in the folder's real path
run_eqcheck = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|diagnosis' run.log; exit $$status

# commands of the synthesis, layout, simulation and equivalence tools
SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

# one line each, folded into the stage stamps so that a new tool version redoes the stage
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; poppy --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# synthesis: netlist, inner stages for the equivalence job, reports
define synthesize
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_LIBS="$(LIBS_SS)" SYNTH_SOURCES="$(RTL_FILES)" \
	  $(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-9]|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# The flow's last netlist is proved against the RTL in two jobs: the synthesized netlist against the
# RTL, with the synthesis stages as hints, and the last netlist against the synthesized one. In both,
# scan_en is held low and scan_out is left out.
define prove_rtl
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL, logs in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { cat $(1)/ref.log; exit 1; }
	@python3 tools/eq_job.py --top $(TOP) --netlist $(SYNTH_NETLIST) --work $(1) --remove-port scan_out --hold scan_en=0 \
	  --findings $(1)/in/findings.txt --hints $(SYNTH_DIR)/stages --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) \
	  --reset rst_n=0 --reset-cycles 8 $(LIBS_SS)
	@$(call run_eqcheck_listed,$(1),equivalence-rtl)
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

# The same, for a proof whose missing answer may stand as a listed miss: exit 2 (no answer) passes only
# while signoff/pending has a row under KEY, and a proof that passes fails until that row is removed.
# Exit 1 (a difference) always fails.
run_eqcheck_listed = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|diagnosis' run.log; \
  row=$$(grep -E '^$(2)[[:space:]]' $(CURDIR)/signoff/pending); \
  if [ $$status -eq 0 ] && [ -n "$$row" ]; then echo "$(2) passes, remove its row from signoff/pending"; exit 1; fi; \
  if [ $$status -eq 2 ] && [ -n "$$row" ]; then echo "listed miss: $$row"; exit 0; fi; \
  exit $$status

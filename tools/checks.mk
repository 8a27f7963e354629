# simulator runs of the project's own checks, included by checks/checks.mk

# scan shift: $(1) is the folder that checks/scan_shift.py prepared
define scan_shift_simulate
	@cd $(1) && timeout $(CHECK_TIMEOUT) $(VERILATE) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module scan_shift_tb --Mdir obj_dir -f sources.f > compile.log 2>&1 \
	  || { tail -20 compile.log; echo "scan_shift: FAIL, the netlist did not build (see $(1)/compile.log)"; exit 1; }
	@cd $(1) && timeout $(CHECK_TIMEOUT) obj_dir/Vscan_shift_tb $$(cat run.args) > run.log 2>&1 \
	  || { tail -20 run.log; echo "scan_shift: FAIL, the simulation did not finish (see $(1)/run.log)"; exit 1; }
endef

# four-state reset: $(1) is the work folder, $(2) the sources; the bench prints the verdict
define reset_x_simulate
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(abspath $(2)) > $(1)/sources.f
	@cd $(1) && timeout $(CHECK_TIMEOUT) $(SIM) -f sources.f --top reset_x_tb --seed 1 -nospecify > sim.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^reset_x: ' sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^reset_x: PASS' sim.log; then \
	    grep -q '^reset_x: ' sim.log || tail -5 sim.log; \
	    echo "reset_x: FAIL, the simulator ended with status $$status (see $(1)/sim.log)"; exit 1; \
	  fi
endef

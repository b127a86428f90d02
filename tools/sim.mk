# simulation in the four-state simulator

SIM_EXE := /usr/local/bin/poppy
SIM_DIR := build/sim
SIM_MACRO_MODELS := sim/fakeram7_64x256.v sim/fakeram7_256x32.v
SIM_CELL_MODELS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FLAGS := --timescale 1ns/1ps --threads 2 --cache $(SIM_DIR)/cache
BENCH_RUNS := workload latency conflicts dependent macwb backpressure core_reset cfg_reset csr random+seed=1 random+seed=2

.PHONY: sim-bench xstart test-xstart

# the testbench's runs, each to end in BENCH PASS
sim-bench:
	@mkdir -p $(SIM_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
	  log=$(SIM_DIR)/bench_$$(echo $$run | tr '+=' '__').log; \
	  $(SIM_EXE) sim $(SIM_FLAGS) --top-module svu_tb -f rtl/files.f $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS) \
	    model/svu_model.sv tb/svu_tb.sv $$args +period_ns=0.909 > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (exit $$rc, $$log)"; failed=1; fi; \
	done; exit $$failed

# four-state start: no control output unknown after both resets
XSTART_RTL ?= rtl/files.f
xstart:
	@mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim $(SIM_FLAGS) --top-module svu_xstart_tb -f $(XSTART_RTL) $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS) \
	  tests/xstart/svu_xstart_tb.sv > $(SIM_DIR)/xstart.log 2>&1; rc=$$?; tail -n 3 $(SIM_DIR)/xstart.log; \
	  [ $$rc -eq 0 ] && grep -q '^XSTART PASS' $(SIM_DIR)/xstart.log

# the same check on a copy of the RTL whose divider has lost its reset must fail
test-xstart:
	@rm -rf $(SIM_DIR)/xstart_bad && mkdir -p $(SIM_DIR)/xstart_bad
	@cp -r rtl $(SIM_DIR)/xstart_bad/rtl
	@cd $(SIM_DIR)/xstart_bad && patch -s -p1 < $(CURDIR)/tests/cases/xstart_unreset_divider.patch
	@sed 's|^rtl/|$(SIM_DIR)/xstart_bad/rtl/|' rtl/files.f > $(SIM_DIR)/xstart_bad/files.f
	@if $(MAKE) --no-print-directory xstart XSTART_RTL=$(SIM_DIR)/xstart_bad/files.f SIM_DIR=$(SIM_DIR)/xstart_bad > $(SIM_DIR)/xstart_bad.log 2>&1; \
	  then echo "the four-state check passed a divider without reset"; exit 1; \
	  else echo "the four-state check failed on the divider without reset, as it must"; fi

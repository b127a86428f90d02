# simulation in the four-state simulator

SIM_EXE := /usr/local/bin/poppy
SIM_DIR := build/sim
SIM_MACRO_MODELS := sim/fakeram7_64x256.v sim/fakeram7_256x32.v
SIM_CELL_MODELS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FLAGS := --timescale 1ns/1ps --threads 2 --cache $(SIM_DIR)/cache
BENCH_RUNS := workload latency conflicts dependent macwb backpressure core_reset cfg_reset csr progress random+seed=1 random+seed=2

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

# scan shift on a netlist of the layout
# The kit's models are of the RVT cells only. The LVT and SLVT cells share their function, so their
# models are copies with the names changed, kept in the build folder.
SCAN_DIR ?= $(SIM_DIR)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/svu_placed.v
SCAN_PLACED_DB ?= $(RESULTS)/3_place.odb
SCAN_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_EMPTY_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SCAN_CELL_DIR := $(SIM_DIR)/scan_cells
SCAN_CELL_MODELS := $(foreach model,$(SCAN_KIT_MODELS) $(SCAN_EMPTY_MODELS),\
	$(foreach flavour,R L SL,$(SCAN_CELL_DIR)/$(basename $(notdir $(model)))_$(flavour).v))
SCAN_SIM_FLAGS := --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(SIM_DIR)/cache -nospecify
SCAN_CASE := tests/cases/scan_swapped_si.txt
SCAN_CHAINS := $(PYTHON) tests/scan/scan_chains.py $(addprefix --model ,$(SCAN_KIT_MODELS))

.PHONY: scan-netlist scan-cells scan-shift test-scan-shift

# the placed netlist, written from the placed database
scan-netlist:
	@test -f $(SCAN_PLACED_DB) || { echo "no placed database $(SCAN_PLACED_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	EQUIV_ODB=$(abspath $(SCAN_PLACED_DB)) EQUIV_NETLIST=$(abspath $(SCAN_DIR)/svu_placed.v) \
	$(PNR_EXE) -no_splash -threads 1 -exit tools/equiv_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

scan-cells:
	@test -n "$(SCAN_KIT_MODELS)" && test -n "$(SCAN_EMPTY_MODELS)" \
		|| { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@rm -rf $(SCAN_CELL_DIR) && mkdir -p $(SCAN_CELL_DIR)
	@for model in $(SCAN_KIT_MODELS) $(SCAN_EMPTY_MODELS); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_CELL_DIR)/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done

# every chain traced in the netlist, then shifted through in the simulator
scan-shift: scan-cells
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST) (make scan-netlist writes the placed one)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_CHAINS) trace $(SCAN_NETLIST) --expect $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/trace.log 2>&1; rc=$$?; \
	  grep -h "scan flops in\|^fault\|^netlist chains\|^scan chains" $(SCAN_DIR)/trace.log; \
	  [ $$rc -le 1 ] && [ -s $(SCAN_DIR)/chains.txt ] || { echo "the netlist could not be traced (exit $$rc)"; exit 1; }
	@$(SIM_EXE) sim $(SCAN_SIM_FLAGS) --top-module svu_scan_tb $(addprefix -v ,$(SCAN_CELL_MODELS)) \
	  $(SIM_MACRO_MODELS) $(SCAN_NETLIST) tests/scan/svu_scan_tb.sv +chains=$(SCAN_DIR)/chains.txt +period_ns=10 \
	  > $(SCAN_DIR)/shift.log 2>&1; rc=$$?; \
	  grep -h "^shifted\|^chain \|^the netlist\|^SCAN" $(SCAN_DIR)/shift.log; \
	  [ $$rc -eq 0 ] && grep -q '^SCAN PASS$$' $(SCAN_DIR)/shift.log \
	    || { echo "scan shift failed (exit $$rc, $(SCAN_DIR)/shift.log)"; exit 1; }

# the same check on a copy with the scan inputs of two flops swapped must fail on both chains
test-scan-shift: scan-cells
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST) (make scan-netlist writes the placed one)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -rf $(SCAN_DIR)/swapped && mkdir -p $(SCAN_DIR)/swapped
	@$(SCAN_CHAINS) swap $(SCAN_NETLIST) --case $(SCAN_CASE) --out $(SCAN_DIR)/swapped/svu_swapped.v
	@if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/swapped/svu_swapped.v SCAN_DIR=$(SCAN_DIR)/swapped \
	    > $(SCAN_DIR)/swapped.log 2>&1; then \
	  echo "the scan check passed a netlist with swapped scan inputs"; exit 1; fi
	@grep "^fault\|^chain .*FAIL\|^SCAN" $(SCAN_DIR)/swapped.log
	@grep -q '^SCAN FAIL$$' $(SCAN_DIR)/swapped.log || { echo "the scan check did not reach its verdict"; exit 1; }
	@for chain in $$(grep -v '^#' $(SCAN_CASE) | awk '{print $$1}'); do \
	  grep -Eq "^chain +$$chain: .*FAIL" $(SCAN_DIR)/swapped.log || { echo "chain $$chain was not failed by the shift"; exit 1; }; \
	done
	@echo "the scan check failed on the swapped scan inputs, as it must"

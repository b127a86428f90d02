# the testbench's runs on the final drop's sources, each to end in BENCH PASS

FP8_SRC ?= build/fp8/src
FP8_BENCH_DIR ?= build/fp8/bench
FP8_BENCH_FLAGS := --timescale 1ns/1ps --threads 2 --cache $(FP8_BENCH_DIR)/cache
FP8_BENCH_RUNS := $(BENCH_RUNS) widen

.PHONY: sim-bench-fp8

sim-bench-fp8: fp8-src
	@mkdir -p $(FP8_BENCH_DIR)
	@failed=0; for run in $(FP8_BENCH_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
	  log=$(FP8_BENCH_DIR)/bench_$$(echo $$run | tr '+=' '__').log; \
	  $(SIM_EXE) sim $(FP8_BENCH_FLAGS) --top-module svu_tb -f $(FP8_SRC)/rtl/files.f \
	    $(addprefix $(FP8_SRC)/,$(SIM_MACRO_MODELS)) $(SIM_CELL_MODELS) \
	    $(FP8_SRC)/model/svu_model.sv $(FP8_SRC)/tb/svu_tb.sv $$args +period_ns=0.909 > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (exit $$rc, $$log)"; failed=1; fi; \
	done; \
	grep -h '^FIGURE' $(FP8_BENCH_DIR)/bench_*.log | sort | uniq -c; \
	exit $$failed

# The widening run on a copy whose model saturates to infinity must fail at the mac_op_ or chain_
# pins. The copy also drops the run's check of the model against the specification's examples,
# which would fail first.
FP8_BAD_DIR := $(FP8_BENCH_DIR)/saturate_to_infinity

.PHONY: test-sim-bench-fp8

test-sim-bench-fp8: fp8-src
	@rm -rf $(FP8_BAD_DIR) && mkdir -p $(FP8_BAD_DIR)
	@cp -r $(FP8_SRC)/model $(FP8_SRC)/tb $(FP8_BAD_DIR)/
	@cd $(FP8_BAD_DIR) && patch -s -p1 < $(CURDIR)/tests/cases/fp8_saturate_to_infinity.patch
	@$(SIM_EXE) sim $(FP8_BENCH_FLAGS) --top-module svu_tb -f $(FP8_SRC)/rtl/files.f \
	  $(addprefix $(FP8_SRC)/,$(SIM_MACRO_MODELS)) $(SIM_CELL_MODELS) \
	  $(FP8_BAD_DIR)/model/svu_model.sv $(FP8_BAD_DIR)/tb/svu_tb.sv +test=widen +period_ns=0.909 \
	  > $(FP8_BAD_DIR)/widen.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q '^BENCH FAIL' $(FP8_BAD_DIR)/widen.log \
	    && grep -q 'test widen: \(mac_op operands\|chain data\)' $(FP8_BAD_DIR)/widen.log; then \
	    grep -m1 'test widen:' $(FP8_BAD_DIR)/widen.log; \
	    echo "the widening run failed on a model that saturates to infinity, as it must"; \
	  else echo "the widening run did not fail at the ports on a model that saturates to infinity (exit $$rc)"; exit 1; fi

# simulation of the final drop svu_fp8, on the patched copy written by fp8-src
FP8_SIM_DIR := build/fp8/sim
FP8_SIM_FLAGS := --timescale 1ns/1ps --threads 2 --cache $(FP8_SIM_DIR)/cache
FP8_SIM_MACRO_MODELS = $(FP8_SRC)/sim/fakeram7_64x256.v $(FP8_SRC)/sim/fakeram7_256x32.v

.PHONY: fp8-lint fp8-xstart

# the patched RTL compiled alone, every lint on
fp8-lint: fp8-src
	$(SIM_EXE) sim --lint-only -W all --timescale 1ns/1ps --top-module svu_top -f $(FP8_SRC)/rtl/files.f \
	  $(FP8_SIM_MACRO_MODELS) $(SIM_CELL_MODELS)

# four-state start: no control output unknown after both resets
fp8-xstart: fp8-src
	@mkdir -p $(FP8_SIM_DIR)
	$(SIM_EXE) sim $(FP8_SIM_FLAGS) --top-module svu_xstart_tb -f $(FP8_SRC)/rtl/files.f $(FP8_SIM_MACRO_MODELS) $(SIM_CELL_MODELS) \
	  $(FP8_SRC)/tests/xstart/svu_xstart_tb.sv > $(FP8_SIM_DIR)/xstart.log 2>&1; rc=$$?; tail -n 3 $(FP8_SIM_DIR)/xstart.log; \
	  [ $$rc -eq 0 ] && grep -q '^XSTART PASS' $(FP8_SIM_DIR)/xstart.log

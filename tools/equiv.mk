# equivalence of the placed netlist and the RTL
EQUIV_EXE := /usr/local/bin/eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BOXES := fakeram7_64x256 fakeram7_256x32
EQUIV_PLACED_DB := $(RESULTS)/3_place.odb

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv equiv-inputs test-equiv test-bypass-lockups

# inputs
# The checker takes no input in its own folder and no path through a link, so it runs in the real
# folder with the inputs in in/. Synthesis runs again only for its stages, which guide the search.
equiv-inputs: $(BUILD)/place.done
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth
	EQUIV_ODB=$(abspath $(EQUIV_PLACED_DB)) EQUIV_NETLIST=$(abspath $(EQUIV_DIR)/placed_full.v) \
	$(PNR_EXE) -no_splash -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(PYTHON) tools/drop_port.py $(EQUIV_DIR)/placed_full.v $(EQUIV_DIR)/placed_no_scan_out.v scan_out
	$(PYTHON) tools/bypass_lockups.py $(EQUIV_DIR)/placed_no_scan_out.v $(EQUIV_DIR)/in/placed.v
	$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v \
		-f $(RTL_FILE_LIST) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	PROJECT_ROOT=$(PROJECT_ROOT) SYNTH_REPORTS=$(abspath $(EQUIV_DIR)/synth) SYNTH_THREADS=$(EQUIV_THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEFS)" \
	SYNTH_FILE_LIST=$(abspath $(RTL_FILE_LIST)) SYNTH_TOP=$(TOP) SYNTH_SDC=$(PROJECT_ROOT)/constraints/svu_func.sdc \
	SYNTH_NETLIST=$(abspath $(EQUIV_DIR)/synth/$(TOP).v) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_STAGES=$(abspath $(EQUIV_DIR)/in/stages) \
	$(SYNTH_EXE) tools/equiv_synth.tcl > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/$(TOP).v $(SYNTH_NETLIST) \
		|| echo "note: synthesis of $(RTL_FILE_LIST) now differs from the flow's netlist; its stages may not guide the check"

# job
# $(1) is the candidate netlist and $(2) the folder of the report, both below the run folder.
define equiv_job
	{ cat tools/equiv_job.yaml; \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['$(1)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: $(2)/report.json"; \
	  echo "log_file: $(2)/eqcheck.log"; } > $(EQUIV_DIR)/$(2).yaml
	mkdir -p $(EQUIV_DIR)/$(2)
endef

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or job.
equiv: equiv-inputs
	$(call equiv_job,in/placed.v,placed)
	cd $$(realpath $(EQUIV_DIR)) || exit 1; \
	$(EQUIV_EXE) --config placed.yaml > placed/eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict" placed/eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "the placed netlist is not proved equal to the RTL (exit $$status)"; exit 1; fi

# one gate changed: the check must find the difference
test-equiv: equiv-inputs
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_DIR)/in/placed.v > $(EQUIV_DIR)/in/broken.v
	@! cmp -s $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/broken.v || { echo "no gate was changed"; exit 1; }
	$(call equiv_job,in/broken.v,broken)
	cd $$(realpath $(EQUIV_DIR)) || exit 1; \
	$(EQUIV_EXE) --config broken.yaml > broken/eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict" broken/eqcheck.out; \
	if [ $$status -ne 1 ]; then echo "the check did not find the changed gate (exit $$status)"; exit 1; fi
	@echo "the check found the changed gate, as it must"

# a lockup latch whose output reaches a flop's data input must not be bypassed
test-bypass-lockups:
	@mkdir -p $(BUILD)
	@if $(PYTHON) tools/bypass_lockups.py tests/cases/lockup_drives_data.v $(BUILD)/lockup_bypassed.v \
		> $(BUILD)/bad_lockup.log 2>&1; then \
		echo "a latch that drives a data input was bypassed"; exit 1; \
	fi
	@grep -q "scan_lockup_0_0 drives D of second" $(BUILD)/bad_lockup.log || { cat $(BUILD)/bad_lockup.log; exit 1; }
	@echo "the lockup bypass refused the latch that drives a data input, as it must"

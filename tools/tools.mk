# synthesis
SYNTH_EXE := /usr/local/bin/gatesyn
SYNTH_SCRIPT := $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_EFFORT ?= medium

define run_synthesis
	PROJECT_ROOT=$(PROJECT_ROOT) SYNTH_REPORTS=$(abspath $(SYNTH_DIR)/reports) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEFS)" \
	SYNTH_FILE_LIST=$(abspath $(RTL_FILE_LIST)) SYNTH_TOP=$(TOP) SYNTH_SDC=$(PROJECT_ROOT)/constraints/svu_func.sdc \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# place and route
PNR_EXE := /usr/local/bin/laypnr
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr

# the layout picture needs a viewer that reads DEF and draws offscreen
VIEWER_EXE := /usr/local/bin/openroad

# messages of the place-and-route tool that the flow check fails on
FLOW_FAULT_PATTERNS := $(PROJECT_ROOT)/tools/flow_faults.txt

# cells per unit, with COLLECTOR_SLOTS set; RTL from the committed tree in UNIT_RTL
UNIT_RTL ?= $(BUILD)/unit_rtl
COLLECTOR_SLOTS ?= 3
unit-counts:
	rm -rf $(UNIT_RTL) && mkdir -p $(UNIT_RTL)/reports
	git archive HEAD rtl | tar -x -C $(UNIT_RTL)
	SYNTH_REPORTS=$(abspath $(UNIT_RTL)/reports) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEFS)" SYNTH_FILE_LIST=$(abspath $(UNIT_RTL)/rtl/files.f) \
	SYNTH_ROOT=$(abspath $(UNIT_RTL)) SYNTH_TOP=$(TOP) SYNTH_SDC=$(PROJECT_ROOT)/constraints/svu_func.sdc \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_PARAMETERS="COLLECTOR_SLOTS=$(COLLECTOR_SLOTS)" \
	$(SYNTH_EXE) $(PROJECT_ROOT)/tools/unit_counts.tcl > $(UNIT_RTL)/synth.log 2>&1 || { tail -20 $(UNIT_RTL)/synth.log; exit 1; }
	@grep -A40 -i "module\|cells" $(UNIT_RTL)/reports/unit_cell_usage.rpt | head -60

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

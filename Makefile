PROJECT_ROOT := $(CURDIR)
TOP := svu_top
BUILD ?= build/svu
RTL_FILE_LIST ?= rtl/files.f
NUM_CORES ?= 8
SYNTH_THREADS ?= 8
PYTHON ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT RVT SLVT
SLOW_LIBS := $(foreach flavour,$(FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# DFFHQx4 has no scan twin, so synthesis must not pick it. The platform's own list is repeated here
# because a setting on make's command line is the only one that the platform does not overwrite.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* ICG* DFFHQx4*
PNR_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4*

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DIR := $(BUILD)/floorplan
ORFS_HOME := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_HOME)/results/asap7/svu/base
LOGS := $(ORFS_HOME)/logs/asap7/svu/base
REPORTS := $(ORFS_HOME)/reports/asap7/svu/base
PLACED_DEF := $(BUILD)/svu_placed.def
CHECKS_DIR := $(BUILD)/place_checks

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_HOME) SVU_BUILD=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(PNR_DONT_USE)" $(ORFS_TOOL_VARS)

# floorplan sizing
# Until RTL freeze the core follows the standard-cell area as last placed (placement-rtl-3), at the
# target utilization with the macros.
FLOORPLAN_ARGS ?= --cell-area 13190
FLOORPLAN_TARGET ?= --target-utilization 44

# A stage reruns when the hash of its inputs changes, not their dates. Each stamp is rewritten only
# when the hash differs, and the stage's result depends on its stamp.
define stamp
	@mkdir -p $(dir $@)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

RTL_DIR := $(dir $(RTL_FILE_LIST))
RTL_SOURCES = find $(RTL_DIR) -type f \( -name '*.sv' -o -name '*.v' -o -name '*.svh' -o -name '*.vh' -o -name '*.f' \) | sort | xargs cat

.PHONY: all synth floorplan place image ci ci-flow check-floorplan test-check-floorplan test-ci-flow early clean FORCE
all: place

# synthesis
$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_SOURCES); cat constraints/*.sdc tools/synth.tcl tools/tools.mk; echo $(SLOW_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(RTL_FILE_LIST))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@test -f $(RTL_FILE_LIST) || { echo "no file list $(RTL_FILE_LIST)"; exit 1; }
	mkdir -p $(SYNTH_DIR)/reports
	$(run_synthesis)
	@grep -h "^cells\|^area\|^worst\|^total" $(SYNTH_DIR)/reports/synth_results.rpt

synth: $(SYNTH_NETLIST)

# floorplan
$(FLOORPLAN_DIR)/floorplan.stamp: FORCE | $(SYNTH_NETLIST)
	$(call stamp,cat $(SYNTH_NETLIST) flow/floorplan.py flow/pdn.tcl flow/floorplan_dont_use.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/config.mk constraints/*.sdc tools/tools.mk; echo $(FLOORPLAN_ARGS) $(PNR_DONT_USE))

$(BUILD)/floorplan.done: $(FLOORPLAN_DIR)/floorplan.stamp $(SYNTH_NETLIST)
	$(PYTHON) flow/floorplan.py --out $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS)
	echo "source $(PROJECT_ROOT)/constraints/svu_flow.sdc" > $(BUILD)/flow.sdc
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	touch $@

floorplan: $(BUILD)/floorplan.done

# placement through global placement, legalised, with its checks and the DEF
$(BUILD)/place.stamp: FORCE
	$(call stamp,cat flow/scan_stitch.tcl flow/scan_enable_ideal.tcl flow/scan_enable_tree.tcl flow/l2_repeaters.tcl flow/global_place_post.tcl flow/global_place_report.tcl flow/place_repair.tcl flow/place_checks.tcl flow/config.mk)

$(BUILD)/place.done: $(BUILD)/place.stamp $(BUILD)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	CHECK_REPORTS=$(abspath $(CHECKS_DIR)) PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DEF=$(abspath $(PLACED_DEF)) \
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(PROJECT_ROOT)/constraints/svu_flow.sdc CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	$(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit flow/place_checks.tcl > $(BUILD)/place_checks.log 2>&1
	cat $(CHECKS_DIR)/place_summary.txt
	touch $@

place: $(BUILD)/place.done

# picture of the placed layout
image: $(BUILD)/place.done
	mkdir -p runs/images
	rm -f runs/images/svu_placed.png
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(abspath $(PLACED_DEF)) IMAGE=$(PROJECT_ROOT)/runs/images/svu_placed.png \
	LEFS="$(TECH_LEFS)" $(VIEWER_EXE) -no_splash -exit flow/render.tcl > $(BUILD)/image.log 2>&1
	@test -s runs/images/svu_placed.png || { tail -20 $(BUILD)/image.log; echo "no picture was written"; exit 1; }

# the project's floorplan check on the placed design
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(TECH_LEFS)

check-floorplan: $(BUILD)/place.done
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --outline $(FLOORPLAN_DIR)/outline.mk $(FLOORPLAN_TARGET)

test-check-floorplan:
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_wrong_pin_side.def --only pins layers > $(BUILD)/bad_floorplan.log 2>&1; then \
		echo "the floorplan check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep -q "mac_op_valid is not on the east edge" $(BUILD)/bad_floorplan.log || { cat $(BUILD)/bad_floorplan.log; exit 1; }
	@echo "the floorplan check failed on the pin on the wrong edge, as it must"

# CI: synthesis through global placement, failing on the faults of the flow check
ci-flow: $(BUILD)/place.done
	$(PYTHON) flow/check_flow.py --summary $(CHECKS_DIR)/place_summary.txt --check-setup $(CHECKS_DIR)/check_setup.rpt \
		--patterns $(FLOW_FAULT_PATTERNS) --logs $(LOGS) $(BUILD)/place_checks.log

test-ci-flow:
	@mkdir -p $(BUILD)
	@if $(PYTHON) flow/check_flow.py --summary tests/cases/flow_summary_bad.txt --check-setup /dev/null \
		--patterns $(FLOW_FAULT_PATTERNS) > $(BUILD)/bad_flow.log 2>&1; then \
		echo "the flow check passed an illegal macro and unconnected supplies"; exit 1; \
	fi
	@grep -q "illegal_macros is 1" $(BUILD)/bad_flow.log && grep -q "unconnected_supplies is 2" $(BUILD)/bad_flow.log \
		|| { cat $(BUILD)/bad_flow.log; exit 1; }
	@echo "the flow check failed on the bad summary, as it must"

# early sign-off on the placed design
early: $(BUILD)/place.done
	signoff run signoff/svu.toml --early $(PLACED_DEF) --out build/signoff/svu.early

# what CI runs: function, flow through global placement, equivalence, early sign-off, floorplan check
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

include tools/equiv.mk
include tools/sim.mk

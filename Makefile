PROJECT_ROOT := $(CURDIR)
TOP := svu_top
BUILD ?= build/svu
RTL_FILE_LIST ?= rtl/files.f
NUM_CORES ?= 8
SYNTH_THREADS ?= 8
PYTHON ?= python3
# the Python that has the layout viewer's module, for pictures
PYTHON_EXE ?= /opt/eda/bin/python3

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
FAST_LIBS := $(foreach flavour,$(FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_FF_nldm_220123.lib) \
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
FINAL_DEF := $(BUILD)/svu_final.def
FINAL_NETLIST := $(BUILD)/svu_final.v
FINAL_GDS := $(BUILD)/svu_final.gds

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_HOME) SVU_BUILD=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(PNR_DONT_USE)" $(ORFS_TOOL_VARS)

# floorplan sizing
# The outline is frozen with the RTL (commit 65fa899). The core is sized at 44% utilization for the
# macros and 13,190 um2 of standard cells, the area of an earlier placement (placement-rtl-3); the frozen
# RTL places at 44.5% in it (freeze-1). Sized for the frozen RTL's own 13,749 um2, the outline grew by 1.8
# x 2.4 um and the same RTL placed 315 ps short (final-1) against +28.7 ps (freeze-1).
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

.PHONY: all synth floorplan place cts grt route repair mend final rc-timing gds handoff clock-report test-check-congestion image image-route image-units ci ci-flow check-floorplan check-floorplan-final test-check-floorplan test-ci-flow early early-final check-clocks test-check-clocks cell-makeup compare-port-timing place-fp8 layout-fp8 conversion-paths check-frozen-fp8 test-check-frozen check-vt-share check-vt-share-final check-grt-overflow signoff clean FORCE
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
	$(call stamp,cat $(SYNTH_NETLIST) flow/floorplan.py flow/pdn.tcl flow/floorplan_pre.tcl flow/flat_names.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/config.mk constraints/*.sdc tools/tools.mk; $(if $(FLOORPLAN_BASE),$(PYTHON) flow/frozen_floorplan.py $(FLOORPLAN_BASE);) echo $(FLOORPLAN_ARGS) $(PNR_DONT_USE))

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
	$(call stamp,cat flow/scan_stitch.tcl flow/scan_enable_ideal.tcl flow/scan_enable_tree.tcl flow/l2_repeaters.tcl flow/scan_held_links.tcl flow/global_place_post.tcl flow/global_place_report.tcl flow/place_repair.tcl flow/place_checks.tcl flow/bank_logic.tcl flow/config.mk)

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

# clock tree, with timing repair against the built tree
$(BUILD)/cts.stamp: FORCE
	$(call stamp,cat flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/scan_restitch.tcl flow/scan_held_links.tcl flow/route.mk constraints/*.sdc)

# timing of a saved stage at both corners, with the cells and their area
STAGE_TIMING = STAGE_SLOW_LIBS="$(SLOW_LIBS)" STAGE_FAST_LIBS="$(FAST_LIBS)" STAGE_SDC=$(PROJECT_ROOT)/constraints/svu_flow.sdc \
	STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit flow/stage_timing.tcl

# the same, where a layout with faults must still go on to sign-off, which judges it
define stage_summary_kept
	mkdir -p $(BUILD)/$(1)
	STAGE_ODB=$(RESULTS)/$(2) STAGE_PARASITICS=$(3) STAGE_SUMMARY=$(abspath $(BUILD)/$(1)/summary.txt) \
	$(STAGE_TIMING) > $(BUILD)/$(1)/timing.log 2>&1 && cat $(BUILD)/$(1)/summary.txt \
		|| { tail -5 $(BUILD)/$(1)/timing.log; echo "no stage timing of $(2); sign-off judges the layout"; }
endef

define stage_summary
	mkdir -p $(BUILD)/$(1)
	STAGE_ODB=$(RESULTS)/$(2) STAGE_PARASITICS=$(3) STAGE_SUMMARY=$(abspath $(BUILD)/$(1)/summary.txt) \
	$(STAGE_TIMING) > $(BUILD)/$(1)/timing.log 2>&1 || { tail -20 $(BUILD)/$(1)/timing.log; exit 1; }
	cat $(BUILD)/$(1)/summary.txt
endef

$(BUILD)/cts.done: $(BUILD)/cts.stamp $(BUILD)/place.done
	rm -f $(RESULTS)/4_* $(BUILD)/clock_report.txt
	$(ORFS) do-cts
	$(call stage_summary,cts_checks,4_cts.odb,placement)
	touch $@

cts: $(BUILD)/cts.done

# insertion delay and skew of each clock on the built tree
CLOCK_REPORT_ENV = CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SDC=$(PROJECT_ROOT)/constraints/svu_flow.sdc \
	CLOCK_SLOW_LIBS="$(SLOW_LIBS)" CLOCK_FAST_LIBS="$(FAST_LIBS)" CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl

$(BUILD)/clock_report.txt: $(BUILD)/cts.done
	rm -f $@
	CLOCK_REPORT=$(abspath $@) $(CLOCK_REPORT_ENV) $(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
		> $(BUILD)/clock_report.log 2>&1 || { tail -20 $(BUILD)/clock_report.log; exit 1; }
	@test -s $@ || { echo "no clock report was written"; exit 1; }
	grep -A10 "at the" $@ | grep "corner\|latency$$\|skew$$"

clock-report: $(BUILD)/clock_report.txt

# the congestion check must fail on a report that lists an overflowing gcell edge
test-check-congestion:
	@mkdir -p $(BUILD)/bad_congestion
	@touch $(BUILD)/bad_congestion/routed.odb
	@printf 'violation type: Vertical congestion\n\tsrcs: net:a net:b\n\tcomment: capacity:20 usage:21 congestion:1\n\tbbox = (67.83, 258.78) - (68.40, 259.35) on Layer -\n' \
		> $(BUILD)/bad_congestion/congestion.rpt
	@if $(PYTHON) flow/check_congestion.py --routed $(BUILD)/bad_congestion/routed.odb $(BUILD)/bad_congestion/congestion.rpt \
		> $(BUILD)/bad_congestion.log 2>&1; then \
		echo "the congestion check passed an overflowing gcell edge"; exit 1; \
	fi
	@grep -q "1 tracks over capacity on 1 gcell edges" $(BUILD)/bad_congestion.log || { cat $(BUILD)/bad_congestion.log; exit 1; }
	@echo "the congestion check failed on the overflowing report, as it must"

# global route; its overflow is judged by check-grt-overflow, and detailed routing goes on regardless
# so that a layout with a listed overflow still reaches sign-off
$(BUILD)/grt.stamp: FORCE
	$(call stamp,cat flow/global_route_pre.tcl flow/route.mk)

$(BUILD)/grt.done: $(BUILD)/grt.stamp $(BUILD)/cts.done
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide $(REPORTS)/congestion*.rpt
	$(ORFS) do-grt
	$(PYTHON) flow/check_congestion.py --routed $(RESULTS)/5_1_grt.odb $(REPORTS)/congestion_post_recover_power.rpt \
		> $(BUILD)/grt_congestion.txt 2>&1 || true
	cat $(BUILD)/grt_congestion.txt
	$(call stage_summary,grt_checks,5_1_grt.odb,global_routing)
	touch $@

grt: $(BUILD)/grt.done

check-grt-overflow: $(BUILD)/grt.done
	$(PYTHON) flow/check_congestion.py --routed $(RESULTS)/5_1_grt.odb $(REPORTS)/congestion_post_recover_power.rpt

# detailed route and fill cells
$(BUILD)/route.stamp: FORCE
	$(call stamp,cat flow/route.mk flow/detail_route_post.tcl)

$(BUILD)/route.done: $(BUILD)/route.stamp $(BUILD)/grt.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route || test -f $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_summary_kept,route_checks,5_route.odb,extraction)
	touch $@

route: $(BUILD)/route.done

# repair of the routed database: the router's markers, then timing and limits on extracted wires,
# routed again round by round; it reads the filled route and writes the database of the final stage
# Margins (Specification, section Timing margins): the repair's extraction reads setup about 11 ps worse
# than sign-off's and hold up to 4.5 ps better at 99% of the endpoints near the limit, so setup keeps
# 5 ps and hold 10, of which 5 are the block's allowance for flat timing at the cluster.
REPAIR_SETUP_MARGIN ?= 5
REPAIR_HOLD_MARGIN ?= 10
# SLVT share kept 1% under the specification's 28%, each swapped cell keeping 20 ps of setup slack
REPAIR_SLVT_TARGET ?= 27
REPAIR_VT_SLACK_FLOOR ?= 20
REPAIR_FILL_CELLS := $(foreach flavour,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))

$(BUILD)/repair.stamp: FORCE
	$(call stamp,cat tools/repair_route.tcl flow/vt_recover.tcl constraints/*.sdc; echo $(REPAIR_SETUP_MARGIN) $(REPAIR_HOLD_MARGIN) $(REPAIR_SLVT_TARGET) $(REPAIR_VT_SLACK_FLOOR) $(PNR_DONT_USE))

$(BUILD)/repair.done: $(BUILD)/repair.stamp $(BUILD)/route.done
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_4_repair.odb
	mkdir -p $(BUILD)/repair
	REPAIR_INPUT_ODB=$(RESULTS)/5_3_fillcell.odb REPAIR_OUTPUT_ODB=$(RESULTS)/5_4_repair.odb REPAIR_REPORTS=$(abspath $(BUILD)/repair) \
	REPAIR_SLOW_LIBS="$(SLOW_LIBS)" REPAIR_FAST_LIBS="$(FAST_LIBS)" REPAIR_SDC=$(PROJECT_ROOT)/constraints/svu_flow.sdc \
	REPAIR_RC=$(PLATFORM_DIR)/setRC.tcl REPAIR_RCX=$(PLATFORM_DIR)/rcx_patterns.rules REPAIR_DONT_USE="$(PNR_DONT_USE)" \
	REPAIR_FILL_CELLS="$(REPAIR_FILL_CELLS)" \
	REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	REPAIR_SLVT_TARGET=$(REPAIR_SLVT_TARGET) REPAIR_VT_SLACK_FLOOR=$(REPAIR_VT_SLACK_FLOOR) REPAIR_VT_RECOVER=$(PROJECT_ROOT)/flow/vt_recover.tcl \
	$(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit tools/repair_route.tcl > $(BUILD)/repair/repair.log 2>&1 \
		|| { tail -20 $(BUILD)/repair/repair.log; exit 1; }
	cat $(BUILD)/repair/summary.txt
	$(call stage_summary_kept,repair_checks,5_4_repair.odb,extraction)
	touch $@

repair: $(BUILD)/repair.done

# router markers that the repair's last route left, whose nets are routed again; it writes the
# database of the final stage. When a round raises the marker count, the mend runs again without
# rounds, so the final stage takes the repair's database with its fill.
MEND_ENV = MEND_INPUT_ODB=$(RESULTS)/5_4_repair.odb MEND_OUTPUT_ODB=$(RESULTS)/5_route.odb \
	MEND_LAYERS=M2-M7 MEND_FILL_CELLS="$(REPAIR_FILL_CELLS)"

define run_mend
$(MEND_ENV) MEND_REPORTS=$(abspath $(BUILD)/mend) MEND_ROUNDS=$(1) \
	$(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit tools/mend_route.tcl > $(BUILD)/mend/mend.log 2>&1 \
	|| { tail -20 $(BUILD)/mend/mend.log; exit 1; }
endef

$(BUILD)/mend.stamp: FORCE
	$(call stamp,cat tools/mend_route.tcl; echo $(REPAIR_FILL_CELLS) $(MEND_ENV) kept-on-rise)

$(BUILD)/mend.done: $(BUILD)/mend.stamp $(BUILD)/repair.done
	rm -f $(RESULTS)/5_route.odb
	rm -rf $(BUILD)/mend $(BUILD)/mend_rounds
	mkdir -p $(BUILD)/mend
	$(call run_mend,3)
	@if grep -q "no further round" $(BUILD)/mend/summary.txt; then \
	  cut -c1-200 $(BUILD)/mend/summary.txt; \
	  echo "the mend raised the markers, so the repair's database is kept"; \
	  mv $(BUILD)/mend $(BUILD)/mend_rounds && mkdir -p $(BUILD)/mend && rm -f $(RESULTS)/5_route.odb; \
	  $(call run_mend,0); \
	fi
	cut -c1-200 $(BUILD)/mend/summary.txt
	$(call stage_summary_kept,mend_checks,5_route.odb,extraction)
	touch $@

mend: $(BUILD)/mend.done

# final database, its DEF and netlist
$(BUILD)/final.stamp: FORCE
	$(call stamp,cat flow/final_report_pre.tcl flow/flat_names.tcl flow/route.mk)

$(BUILD)/final.done: $(BUILD)/final.stamp $(BUILD)/mend.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish || test -f $(RESULTS)/6_final.def
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.v $(FINAL_NETLIST)
	touch $@

final: $(BUILD)/final.done

# timing of the final layout on sign-off's extraction, in each mode at the slow and the fast corner
# The repair extracts its own way, which read hold up to 9 ps better and setup about 11 ps worse than
# sign-off on signoff-6's layout; this extraction is sign-off's, so its figures are what sign-off reads.
RC_ENV = RC_LEFS="$(TECH_LEFS)" RC_DEF=$(abspath $(FINAL_DEF)) RC_SPEF=$(abspath $(BUILD)/rc_timing/svu.spef) \
	RC_REPORTS=$(abspath $(BUILD)/rc_timing)
rc_timing = $(RC_ENV) RC_NAME=$(1)_$(2) RC_SDC=$(PROJECT_ROOT)/constraints/svu_$(1).sdc RC_LIBS="$(3)" \
	openroad -no_splash -threads 2 -exit flow/rc_timing.tcl > $(BUILD)/rc_timing/$(1)_$(2).log 2>&1

$(BUILD)/rc_timing.done: $(BUILD)/final.done
	rm -rf $(BUILD)/rc_timing
	mkdir -p $(BUILD)/rc_timing
	$(RC_ENV) RC_LIBS="$(SLOW_LIBS)" RC_LAYERS=$(PLATFORM_DIR)/setRC.tcl RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		openroad -no_splash -threads $(NUM_CORES) -exit flow/extract_rc.tcl > $(BUILD)/rc_timing/extract.log 2>&1 \
		|| { tail -20 $(BUILD)/rc_timing/extract.log; exit 1; }
	$(call rc_timing,func,SS,$(SLOW_LIBS)) & $(call rc_timing,func,FF,$(FAST_LIBS)) & \
	$(call rc_timing,shift,SS,$(SLOW_LIBS)) & $(call rc_timing,shift,FF,$(FAST_LIBS)) & wait
	@for run in func_SS func_FF shift_SS shift_FF; do \
		test -s $(BUILD)/rc_timing/$$run.txt || { tail -20 $(BUILD)/rc_timing/$$run.log; exit 1; }; done
	cat $(BUILD)/rc_timing/*.txt
	touch $@

rc-timing: $(BUILD)/rc_timing.done

# GDS merge
$(BUILD)/gds.done: $(BUILD)/final.done
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	touch $@

gds: $(BUILD)/gds.done

# hand-off views: GDS, LEF abstract, netlist, and Liberty and SPEF for each corner, each corner's timing
# written in a session of its own with only that corner's libraries loaded
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_ENV = HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	HANDOFF_SDC=$(PROJECT_ROOT)/constraints/svu_func.sdc HANDOFF_RC=$(PLATFORM_DIR)/setRC.tcl \
	HANDOFF_SPEF=$(abspath $(BUILD)/rc_timing/svu.spef)

handoff: $(BUILD)/gds.done $(BUILD)/rc_timing.done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_FIRST=1 HANDOFF_LIBS="$(SLOW_LIBS)" \
	$(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/slow.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/slow.log; exit 1; }
	$(HANDOFF_ENV) HANDOFF_CORNER=fast HANDOFF_FIRST=0 HANDOFF_LIBS="$(FAST_LIBS)" \
	$(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/fast.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/fast.log; exit 1; }
	cp $(FINAL_GDS) $(HANDOFF_DIR)/svu_top.gds
	@for view in svu_top.gds svu_top.lef svu_top.v svu_top_func.sdc svu_top_slow.lib svu_top_fast.lib \
		svu_top_slow.spef svu_top_fast.spef svu_top_slow.arrival svu_top_fast.arrival; do \
		test -s $(HANDOFF_DIR)/$$view || { echo "no $$view was written"; exit 1; }; done
	ls -l $(HANDOFF_DIR)

# port slacks through the Liberty views against sign-off's flat timing of the same layout
SIGNOFF_TIMING ?= build/signoff/svu/timing/func
compare_port_timing = PORT_CHECK=$(1) PORT_LIB=$(abspath $(HANDOFF_DIR))/svu_top_$(2).lib PORT_ARRIVAL=$(abspath $(HANDOFF_DIR))/svu_top_$(2).arrival \
	PORT_SDC=$(PROJECT_ROOT)/constraints/svu_func.sdc PORT_SIGNOFF=$(SIGNOFF_TIMING)/$(3)/sta.tsv \
	PORT_TABLE=$(HANDOFF_DIR)/port_timing_$(1).txt \
	openroad -no_splash -threads 1 -exit scripts/compare_port_timing.tcl > $(HANDOFF_DIR)/port_timing_$(1).log 2>&1

compare-port-timing:
	@for view in svu_top_slow.lib svu_top_fast.lib; do test -s $(HANDOFF_DIR)/$$view || { echo "no $(HANDOFF_DIR)/$$view: run make handoff"; exit 1; }; done
	rm -f $(HANDOFF_DIR)/port_timing*.txt
	failed=0; \
	$(call compare_port_timing,setup,slow,SS) || failed=1; \
	$(call compare_port_timing,hold,fast,FF) || failed=1; \
	cat $(HANDOFF_DIR)/port_timing_setup.txt $(HANDOFF_DIR)/port_timing_hold.txt > $(HANDOFF_DIR)/port_timing.txt || failed=1; \
	sed -n "/slack by port group/,/^port /{/^port /!p}" $(HANDOFF_DIR)/port_timing.txt; \
	if [ $$failed = 1 ]; then tail -n 3 $(HANDOFF_DIR)/port_timing_setup.log $(HANDOFF_DIR)/port_timing_hold.log; exit 1; fi

# picture of the placed layout
image: $(BUILD)/place.done
	mkdir -p runs/images
	rm -f runs/images/svu_placed.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(PLACED_DEF)) LAYOUT_VIEW=render_view.tcl \
	IMAGE=$(PROJECT_ROOT)/runs/images/svu_placed.png \
	LEFS="$(TECH_LEFS)" $(VIEWER_EXE) -no_splash -exit flow/render.tcl > $(BUILD)/image.log 2>&1
	@test -s runs/images/svu_placed.png || { tail -20 $(BUILD)/image.log; echo "no picture was written"; exit 1; }

# picture of the routed layout
image-route: $(BUILD)/final.done
	mkdir -p runs/images
	rm -f runs/images/svu_routed.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_VIEW=render_route_view.tcl \
	IMAGE=$(PROJECT_ROOT)/runs/images/svu_routed.png \
	LEFS="$(TECH_LEFS)" $(VIEWER_EXE) -no_splash -exit flow/render.tcl > $(BUILD)/image_route.log 2>&1
	@test -s runs/images/svu_routed.png || { tail -20 $(BUILD)/image_route.log; echo "no picture was written"; exit 1; }

# picture of the routed layout, cells coloured by unit under a tint of the M7 signal wires
UNITS_IMAGE ?= runs/images/svu_units.png

image-units: $(BUILD)/final.done
	mkdir -p runs/images
	rm -f $(UNITS_IMAGE)
	$(PYTHON_EXE) flow/render_units.py --def $(FINAL_DEF) --lef $(TECH_LEFS) \
		--out $(UNITS_IMAGE) > $(BUILD)/image_units.log 2>&1 || { tail -20 $(BUILD)/image_units.log; exit 1; }
	@test -s $(UNITS_IMAGE) || { tail -20 $(BUILD)/image_units.log; echo "no picture was written"; exit 1; }
	@sed -n '/^legend/,/^wrote/p' $(BUILD)/image_units.log

# final drop: the same flow on the patched copy's netlist, in the base revision's outline with its
# macros and pins where the base's final DEF has them; its floorplan reruns when those change, not
# when the rest of the base's layout does
FP8_BUILD ?= build/svu_fp8
# seven threads, because make signoff lays the drop out beside the base's sign-off
FP8_CORES ?= 7
FP8_LAYOUT = BUILD=$(FP8_BUILD) NUM_CORES=$(FP8_CORES) RTL_FILE_LIST=$(FP8_SRC)/rtl/files.f FLOORPLAN_ARGS="--base-def $(FINAL_DEF) --revision svu_fp8" \
	FLOORPLAN_BASE=$(FINAL_DEF) UNITS_IMAGE=runs/images/svu_fp8_units.png

# any target of the flow on the drop's build folder, with the drop's sources and floorplan settings;
# the base's layout is taken as it stands
fp8-flow-%: fp8-src
	@test -f $(FINAL_DEF) || { echo "no final DEF of the base, $(FINAL_DEF)"; exit 1; }
	$(MAKE) $* $(FP8_LAYOUT)

place-fp8: fp8-src $(BUILD)/final.done
	$(MAKE) place $(FP8_LAYOUT)

layout-fp8: fp8-src $(BUILD)/final.done
	$(MAKE) gds image-units rc-timing $(FP8_LAYOUT)

# the drop's conversion paths at the slow corner, into CV and from CV to the port registers: on the
# placed design with estimated wires, and on the final one with sign-off's extraction
conversion_paths = PATHS_ODB=$(FP8_BUILD)/orfs/results/asap7/svu/base/$(1) PATHS_SPEF=$(2) PATHS_LIBS="$(SLOW_LIBS)" \
	PATHS_RC=$(PLATFORM_DIR)/setRC.tcl PATHS_SDC=$(PROJECT_ROOT)/constraints/svu_func.sdc PATHS_REPORT=$(FP8_BUILD)/conversion_$(3).txt \
	$(PNR_EXE) -no_splash -threads 2 -exit scripts/conversion_paths.tcl > $(FP8_BUILD)/conversion_$(3).log 2>&1 \
	|| { tail -5 $(FP8_BUILD)/conversion_$(3).log; exit 1; }; cat $(FP8_BUILD)/conversion_$(3).txt

conversion-paths:
	@test -f $(FP8_BUILD)/place.done || { echo "no placed drop in $(FP8_BUILD)"; exit 1; }
	$(call conversion_paths,3_place.odb,,placed)
	@if [ -f $(FP8_BUILD)/rc_timing.done ]; then $(call conversion_paths,6_final.odb,$(abspath $(FP8_BUILD))/rc_timing/svu.spef,final); \
	else echo "no final drop with sign-off's extraction in $(FP8_BUILD)"; fi

# the drop's placed design against the base revision's outline, macros and pins, and the same check
# failing on a moved macro
check-frozen-fp8:
	$(CHECK_FLOORPLAN) --def $(FP8_BUILD)/svu_placed.def --base-def $(FINAL_DEF) --only frozen

test-check-frozen:
	@if $(CHECK_FLOORPLAN) --def tests/cases/frozen_moved_macro.def.txt --base-def tests/cases/frozen_base.def.txt \
		--only frozen > $(BUILD)/bad_frozen.log 2>&1; then \
		echo "the frozen floorplan check passed a moved macro"; exit 1; \
	fi
	@grep -q "frozen: macro u_prf/u_copy0/u_macro stands at" $(BUILD)/bad_frozen.log || { cat $(BUILD)/bad_frozen.log; exit 1; }
	@echo "the frozen floorplan check failed on the moved macro, as it must"

# the project's floorplan check on the placed design
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(TECH_LEFS)

check-floorplan: $(BUILD)/place.done
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --outline $(FLOORPLAN_DIR)/outline.mk $(FLOORPLAN_TARGET)

check-floorplan-final: $(BUILD)/final.done
	$(CHECK_FLOORPLAN) --def $(FINAL_DEF) --outline $(FLOORPLAN_DIR)/outline.mk $(FLOORPLAN_TARGET)

test-check-floorplan:
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_wrong_pin_side.def.txt --only pins layers > $(BUILD)/bad_floorplan.log 2>&1; then \
		echo "the floorplan check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep -q "mac_op_valid is not on the east edge" $(BUILD)/bad_floorplan.log || { cat $(BUILD)/bad_floorplan.log; exit 1; }
	@echo "the floorplan check failed on the pin on the wrong edge, as it must"
	@if $(CHECK_FLOORPLAN) --def tests/cases/scan_held_link.def.txt --only scan > $(BUILD)/bad_scan_link.log 2>&1; then \
		echo "the floorplan check passed a scan link on a held net"; exit 1; \
	fi
	@grep -q "rides the held output net of u_l2_stage1" $(BUILD)/bad_scan_link.log || { cat $(BUILD)/bad_scan_link.log; exit 1; }
	@echo "the floorplan check failed on the scan link on a held net, as it must"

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

# early sign-off on the placed design, and on the final one with its chains stitched
SIGNOFF_NAME ?= svu

early: $(BUILD)/place.done
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACED_DEF) --out build/signoff/$(SIGNOFF_NAME).early

early-final: $(BUILD)/final.done
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(FINAL_DEF) --out build/signoff/$(SIGNOFF_NAME).early-final

# clock-pin slew at the typical corner and the port registers' clock arrival at every corner, on the
# final database with sign-off's parasitics of each corner
CHECK_SPEF_DIR ?= build/signoff/svu/parasitics
CHECK_CLOCK_WINDOW_PS ?= 30
CHECK_CLOCK_SLEW_PS ?= 60
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
check_clocks = CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SDC=constraints/svu_func.sdc CHECK_WINDOW_PS=$(CHECK_CLOCK_WINDOW_PS) \
	CHECK_CORNER=$(1) CHECK_LIBS="$(2)" CHECK_SPEF=$(CHECK_SPEF_DIR)/$(1).spef CHECK_SLEW_PS=$(3) CHECK_EXTRA=$(4) \
	CHECK_REPORT=$(BUILD)/clock_check_$(1)$(5).txt $(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit scripts/check_clocks.tcl \
	> $(BUILD)/clock_check_$(1)$(5).log 2>&1

check-clocks: $(BUILD)/final.done
	@for corner in SS TT FF; do test -f $(CHECK_SPEF_DIR)/$$corner.spef || { echo "no $(CHECK_SPEF_DIR)/$$corner.spef"; exit 1; }; done
	@failed=0; \
	$(call check_clocks,SS,$(SLOW_LIBS),,,) || failed=1; cat $(BUILD)/clock_check_SS.txt; \
	$(call check_clocks,TT,$(TYPICAL_LIBS),$(CHECK_CLOCK_SLEW_PS),,) || failed=1; cat $(BUILD)/clock_check_TT.txt; \
	$(call check_clocks,FF,$(FAST_LIBS),,,) || failed=1; cat $(BUILD)/clock_check_FF.txt; \
	exit $$failed

test-check-clocks: $(BUILD)/final.done
	@if $(call check_clocks,SS,$(SLOW_LIBS),,tests/cases/clock_port_register_late.tcl,_bad); then \
		echo "the clock check passed a port register clocked 60 ps late"; exit 1; \
	fi
	@grep -q "FAIL SS port register u_mac_port/mac_op_a\[0\]" $(BUILD)/clock_check_SS_bad.txt \
		|| { tail -5 $(BUILD)/clock_check_SS_bad.log; exit 1; }
	@echo "the clock check failed on the port register clocked 60 ps late, as it must"
	@if $(call check_clocks,TT,$(TYPICAL_LIBS),$(CHECK_CLOCK_SLEW_PS),tests/cases/clock_pin_unconnected.tcl,_bad); then \
		echo "the clock check passed a register whose clock pin is unconnected"; exit 1; \
	fi
	@grep -q "FAIL TT clock pin u_store/buffer\[1\].value\[221\]\$$_DFF_P_/CLK has no clock" $(BUILD)/clock_check_TT_bad.txt \
		|| { tail -5 $(BUILD)/clock_check_TT_bad.log; exit 1; }
	@echo "the clock check failed on the register without a clock, as it must"

# cells of the placed and the final design by the step that put them there
cell-makeup: $(BUILD)/final.done
	$(PYTHON) scripts/cell_makeup.py placed=$(PLACED_DEF) routed=$(FINAL_DEF)

# SLVT share of the placed design, and the same check failing on a DEF over the limit
check-vt-share: $(BUILD)/place.done
	$(PYTHON) scripts/check_vt_share.py --def $(PLACED_DEF)

check-vt-share-final: $(BUILD)/final.done
	$(PYTHON) scripts/check_vt_share.py --def $(FINAL_DEF)

test-check-vt-share:
	@if $(PYTHON) scripts/check_vt_share.py --def tests/cases/vt_share_over.def.txt; then \
		echo "the SLVT check passed a design over the limit"; exit 1; \
	fi
	@echo "the SLVT check failed on the design over the limit, as it must"

# sign-off of both revisions: the layouts from the sources to GDS, the sign-off command and the project's
# own checks; SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, SIGNOFF_LEVELS=svu_fp8 with
# SIGNOFF_STEPS=folder runs the drop alone on the base's layout as it stands
signoff:
	BUILD="$(BUILD)" FP8_BUILD="$(FP8_BUILD)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_LEVELS="$(SIGNOFF_LEVELS)" \
		SIGNOFF_STEPS="$(SIGNOFF_STEPS)" bash scripts/signoff.sh

# what CI runs: function, flow through global placement, equivalence, early sign-off, floorplan check
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

include tools/equiv.mk
include tools/sim.mk
include eco/fp8.mk
include tools/fp8_sim.mk
include tools/fp8_bench.mk
include tests/mutants/proofs.mk

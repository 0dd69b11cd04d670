FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_MK_DIR)/../tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
OPENROAD     ?= openroad

# a setting of the level's own settings file (WFU_FLOW_CONFIG), as the stock flow reads it
level_setting = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_MK_DIR)/setting.mk SETTINGS=$(WFU_FLOW_CONFIG) NAME=$(1) print)
# the level's outline and the rules of its checks, read when a check runs
WFU_CORE_AREA   = $(call level_setting,CORE_AREA)
CORE_WIDTH      = $(shell echo "$(WFU_CORE_AREA)" | awk 'NF == 4 { printf "%.3f", $$3 - $$1 }')
CORE_HEIGHT     = $(shell echo "$(WFU_CORE_AREA)" | awk 'NF == 4 { printf "%.3f", $$4 - $$2 }')
FLOORPLAN_UTIL  = $(call level_setting,FLOORPLAN_UTIL)
MAX_ROUTING_LAYER ?= $(call level_setting,MAX_ROUTING_LAYER)
CORE_RATIO      = $(call level_setting,WFU_CORE_RATIO)
MACRO_INSETS    = $(call level_setting,WFU_MACRO_INSETS)
CORRIDOR        = $(call level_setting,WFU_CORRIDOR)
PIN_ORDER       = $(call level_setting,WFU_PIN_ORDER)
PIN_STRAP_CLEARANCE = $(call level_setting,WFU_PIN_STRAP_CLEARANCE)

# design: the RTL that design.json lists
WFU_TOP          := wfu
WFU_RTL_FILES    ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
WFU_RTL_INCLUDES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

# a speed grade passes its own folder, constraints and settings on make's command line
WFU_SDC_FUNC  := constraints/wfu_func.sdc
WFU_SDC_SHIFT := constraints/wfu_shift.sdc
WFU_BUILD     := build/wfu
WFU_FLOW_CONFIG := $(FLOW_MK_DIR)/config.mk
# a speed grade's own settings file and further floorplan and placement inputs, empty for the base
WFU_FLOORPLAN_EXTRA :=
WFU_PLACE_EXTRA :=
# a build whose synthesis a level reuses when the inputs are equal (empty: its own synthesis)
WFU_SYNTH_FROM :=
WFU_OWN_CONFIG   = $(filter-out $(abspath $(FLOW_MK_DIR)/config.mk),$(abspath $(WFU_FLOW_CONFIG)))
WFU_SYNTH_DIR := $(WFU_BUILD)/synth
WFU_RESULTS   := $(WFU_BUILD)/results/asap7/wfu/base
WFU_FLOORPLAN_DEF  := $(WFU_BUILD)/floorplan/floorplan.def
WFU_PLACED_DEF     := $(WFU_BUILD)/place/placed.def
WFU_PLACED_NETLIST := $(WFU_BUILD)/place/placed.v
WFU_LOGS      := $(WFU_BUILD)/logs/asap7/wfu/base
WFU_REPORTS   := $(WFU_BUILD)/reports/asap7/wfu/base
WFU_FINAL     := $(WFU_BUILD)/final
WFU_FINAL_DEF := $(WFU_FINAL)/final.def
WFU_FINAL_GDS := $(WFU_FINAL)/final.gds
WFU_SRAM_LIBS := $(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
cell_libs      = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
WFU_CELL_LIBS := $(call cell_libs,SS)
WFU_FAST_LIBS := $(call cell_libs,FF)
WFU_TYPICAL_LIBS := $(call cell_libs,TT)
WFU_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(master).lef)

# the stock flow, driven with the project's settings; DONT_USE_CELLS goes on the command line,
# where the platform can't overwrite it (DFFHQx4 has no scan twin, and the clock inverters are kept
# off data nets)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(WFU_FLOW_CONFIG)) WORK_HOME=$(WFU_BUILD) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=8 VERILOG_FILES="$(abspath $(WFU_RTL_FILES))" \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* CKINVDC*' \
  -o $(WFU_RESULTS)/1_1_yosys_canonicalize.rtlil

# A stage is made again when the content of a script that the stock flow does not track has
# changed since the stage was made, not its date, so that a fresh checkout over a kept build
# folder redoes only what changed. The hashes stand in build/wfu/stamps.
WFU_STAMPS := $(WFU_BUILD)/stamps
define stale
	@mkdir -p $(WFU_STAMPS); cat $(2) | sha256sum > $(WFU_STAMPS)/$(1).new; \
	if [ -f $(WFU_RESULTS)/$(1) ] && ! cmp -s $(WFU_STAMPS)/$(1).new $(WFU_STAMPS)/$(1); then \
	  echo "inputs of $(1) changed: it is made again"; rm -f $(WFU_RESULTS)/$(1); \
	fi; \
	mv $(WFU_STAMPS)/$(1).new $(WFU_STAMPS)/$(1)
endef

# stamp file $(1) takes a new date only when the content of files $(2) changes
define content_stamp
	@mkdir -p $(dir $(1)); cat $(2) | sha256sum > $(1).new; \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# synthesis at the slow corner
synth: $(WFU_RESULTS)/1_2_yosys.v
$(WFU_STAMPS)/synth: FORCE
	$(call content_stamp,$@,$(WFU_RTL_FILES) $(WFU_SDC_FUNC) $(SYNTH_SCRIPT))
$(WFU_RESULTS)/1_2_yosys.v: $(WFU_STAMPS)/synth
	@test -n "$(strip $(WFU_RTL_FILES))" || (echo "design.json lists no RTL files"; exit 1)
	mkdir -p $(WFU_SYNTH_DIR) $(WFU_RESULTS)
	if [ -n "$(WFU_SYNTH_FROM)" ] && cmp -s $(WFU_STAMPS)/synth $(WFU_SYNTH_FROM)/stamps/synth \
	    && [ -s $(WFU_SYNTH_FROM)/synth/$(WFU_TOP).v ]; then \
	  rm -rf $(WFU_SYNTH_DIR) && cp -r $(WFU_SYNTH_FROM)/synth $(WFU_SYNTH_DIR) \
	  && echo "synthesis of $(WFU_SYNTH_FROM) reused: its RTL, constraints and script are these"; \
	else \
	  $(call synth_command,$(WFU_TOP),$(WFU_SDC_FUNC),$(WFU_RTL_FILES),$(WFU_RTL_INCLUDES),$(WFU_SYNTH_DIR)) \
	    > $(WFU_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(WFU_SYNTH_DIR)/synth.log; exit 1); \
	fi
	cat $(WFU_SYNTH_DIR)/summary.txt
	cp $(WFU_SDC_FUNC) $(WFU_RESULTS)/1_2_yosys.sdc
	cp $(WFU_SYNTH_DIR)/$(WFU_TOP).v $@
	rm -f $(WFU_RESULTS)/1_synth.odb

# floorplan, macros, pins, taps and grid
floorplan: synth
	$(call stale,2_1_floorplan.odb,$(FLOW_MK_DIR)/scan_swap.tcl $(FLOW_MK_DIR)/plan.tcl $(FLOW_MK_DIR)/config.mk $(WFU_OWN_CONFIG) $(WFU_FLOORPLAN_EXTRA))
	$(call stale,2_2_floorplan_macro.odb,$(FLOW_MK_DIR)/blockages.tcl $(FLOW_MK_DIR)/plan.tcl $(WFU_FLOORPLAN_EXTRA))
	$(ORFS_MAKE) floorplan
	mkdir -p $(dir $(WFU_FLOORPLAN_DEF))
	if [ ! -f $(WFU_FLOORPLAN_DEF) ] || [ $(WFU_RESULTS)/2_floorplan.odb -nt $(WFU_FLOORPLAN_DEF) ]; then \
	  ODB=$(WFU_RESULTS)/2_floorplan.odb DEF=$(WFU_FLOORPLAN_DEF) \
	  $(OPENROAD_EXE) -exit -no_init $(FLOW_MK_DIR)/write_def.tcl > $(WFU_BUILD)/floorplan/write_def.log 2>&1; fi

# global placement, scan stitch, pins, repair and detailed placement
place: floorplan
	$(call stale,3_1_place_gp_skip_io.odb,$(FLOW_MK_DIR)/scan_stitch.tcl $(WFU_PLACE_EXTRA))
	$(call stale,3_5_place_dp.odb,$(FLOW_MK_DIR)/detail_place.tcl)
	$(ORFS_MAKE) place
	mkdir -p $(dir $(WFU_PLACED_DEF))
	if [ ! -f $(WFU_PLACED_DEF) ] || [ $(WFU_RESULTS)/3_place.odb -nt $(WFU_PLACED_DEF) ]; then \
	  ODB=$(WFU_RESULTS)/3_place.odb DEF=$(WFU_PLACED_DEF) NETLIST=$(WFU_PLACED_NETLIST) \
	  $(OPENROAD_EXE) -exit -no_init $(FLOW_MK_DIR)/write_def.tcl > $(WFU_BUILD)/place/write_def.log 2>&1; fi

# clock tree, SRAM clock leaves, trunk rules and timing repair
cts: place
	$(call stale,4_1_cts.odb,$(FLOW_MK_DIR)/cts.mk $(FLOW_MK_DIR)/cts_prepare.tcl $(FLOW_MK_DIR)/cts.tcl $(FLOW_MK_DIR)/clock_tree.tcl)
	$(ORFS_MAKE) cts

# global route with repair, detailed route, decaps and fillers; the router's result stops at
# 5_3_fillcell.odb, and the eco step makes 5_route.odb from it
route: cts
	$(call stale,5_1_grt.odb,$(FLOW_MK_DIR)/route.mk $(FLOW_MK_DIR)/global_route_prepare.tcl $(FLOW_MK_DIR)/global_route.tcl)
	$(call stale,5_2_route.odb,$(FLOW_MK_DIR)/decap.tcl)
	$(ORFS_MAKE) $(WFU_RESULTS)/5_3_fillcell.odb $(WFU_RESULTS)/5_route.sdc

# timing repair on the routed database, where extracted slack still misses
eco: route
	$(call stale,5_route.odb,$(FLOW_MK_DIR)/eco.mk $(FLOW_MK_DIR)/eco.tcl)
	if [ ! -f $(WFU_RESULTS)/5_route.odb ] || [ $(WFU_RESULTS)/5_3_fillcell.odb -nt $(WFU_RESULTS)/5_route.odb ]; then \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	  || (tail -20 $(WFU_LOGS)/5_4_eco.log; exit 1); fi
	tail -4 $(WFU_REPORTS)/eco.txt

# final report, GDS merge, and the DEF and GDS for sign-off
final: eco
	$(ORFS_MAKE) finish
	mkdir -p $(WFU_FINAL)
	cp -u $(WFU_RESULTS)/6_final.def $(WFU_FINAL_DEF)
	cp -u $(WFU_RESULTS)/6_final.gds $(WFU_FINAL_GDS)
	cp -u $(WFU_RESULTS)/6_final.v $(WFU_FINAL)/final.v

$(WFU_FLOORPLAN_DEF): floorplan ; @:
$(WFU_PLACED_DEF) $(WFU_PLACED_NETLIST): place ; @:
$(WFU_FINAL_DEF) $(WFU_FINAL_GDS): final ; @:

# worst paths at the slow corner after placement
place-timing: place
	WFU_RESULTS=$(WFU_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(WFU_BUILD)/place \
	  SLOW_LIBS="$(WFU_CELL_LIBS) $(WFU_SRAM_LIBS)" FAST_LIBS="$(WFU_FAST_LIBS) $(WFU_SRAM_LIBS)" \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 $(FLOW_MK_DIR)/report_timing.tcl \
	  > $(WFU_BUILD)/place/timing.log 2>&1 || (tail -20 $(WFU_BUILD)/place/timing.log; exit 1)
	cat $(WFU_BUILD)/place/timing_summary.txt

# static drop of both rails after placement, at the typical corner and the planned power
place-ir: place
	SDC=$(WFU_SDC_FUNC) ODB=$(WFU_RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) POWER_MW=80 \
	  TYPICAL_LIBS="$(WFU_TYPICAL_LIBS) $(WFU_SRAM_LIBS)" \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 $(FLOW_MK_DIR)/report_ir.tcl \
	  > $(WFU_BUILD)/place/ir.log 2>&1 || (tail -20 $(WFU_BUILD)/place/ir.log; exit 1)
	grep -E "^power|^Net  |Worstcase IR drop|Average IR drop|Percentage drop" $(WFU_BUILD)/place/ir.log

# picture of the placed block
place-picture: $(WFU_PLACED_DEF)
	mkdir -p build/flow
	QT_QPA_PLATFORM=offscreen WFU_LEFS="$(WFU_LEFS)" DEF=$(WFU_PLACED_DEF) IMAGE=build/flow/place.png \
	  $(OPENROAD) -exit -no_init -no_splash $(FLOW_MK_DIR)/picture.tcl > build/flow/picture.log 2>&1

# ci checks on the placed block
flow-check: $(WFU_PLACED_DEF)
	WFU_LEFS="$(WFU_LEFS)" WFU_LIBS="$(WFU_CELL_LIBS) $(WFU_SRAM_LIBS)" OPENROAD=$(OPENROAD) \
	  $(PYTHON_EXE) scripts/check_flow.py $(WFU_PLACED_DEF) $(WFU_SDC_FUNC) $(WFU_SDC_SHIFT)

# the placed or routed layout that the check reads; the eco revision gives its own
CHECK_PLACED_DEF ?= $(WFU_PLACED_DEF)
CHECK_FLOORPLAN_DEF ?= $(WFU_FLOORPLAN_DEF)
floorplan-check: $(CHECK_PLACED_DEF) $(CHECK_FLOORPLAN_DEF)
	WFU_LEFS="$(WFU_LEFS)" FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) \
	  CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) FLOORPLAN_UTIL=$(FLOORPLAN_UTIL) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) WFU_REVISION=$(or $(WFU_REVISION),base) \
	  CORE_RATIO="$(CORE_RATIO)" MACRO_INSETS="$(MACRO_INSETS)" CORRIDOR="$(CORRIDOR)" PIN_ORDER="$(PIN_ORDER)" \
	  PIN_STRAP_CLEARANCE="$(PIN_STRAP_CLEARANCE)" \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# checks of the routed block that the sign-off leaves to the project; the bounds are the plan's
# targets, and the self-test sets them below the measured figures to see each check fail
CLOCK_MAX_INSERTION_PS ?= 300
CLOCK_MAX_SKEW_PS      ?= 50
MAX_UTIL_PCT           ?= $(call level_setting,WFU_MAX_UTIL)
MAX_SLVT_PCT           ?= 25
# clock tree: insertion and skew at the slow and fast corners, on extracted parasitics
# the routed layout that the checks read, and the folder of their logs; the eco revision gives
# its own, so that the base's final step is never run with the eco's folders
CHECK_DEF ?= $(WFU_FINAL_DEF)
CHECK_DIR ?= $(WFU_FINAL)
CHECK_SDC ?= $(WFU_SDC_FUNC)
CLOCK_CHECK = WFU_LEFS="$(WFU_LEFS)" DEF=$(CHECK_DEF) SDC=$(CHECK_SDC) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
  $(OPENROAD) -exit -no_init -no_splash -threads 8 scripts/check_clock_tree.tcl
clock-check: $(CHECK_DEF)
	CORNER=slow LIBS="$(WFU_CELL_LIBS) $(WFU_SRAM_LIBS)" $(CLOCK_CHECK) > $(CHECK_DIR)/clock_slow.log 2>&1; \
	  status=$$?; grep -E "^(corner|macro|register|FAIL|pass|Error)" $(CHECK_DIR)/clock_slow.log; test $$status = 0
	CORNER=fast LIBS="$(WFU_FAST_LIBS) $(WFU_SRAM_LIBS)" $(CLOCK_CHECK) > $(CHECK_DIR)/clock_fast.log 2>&1; \
	  status=$$?; grep -E "^(corner|macro|register|FAIL|pass|Error)" $(CHECK_DIR)/clock_fast.log; test $$status = 0

# the outline's utilization (cells and macros over the core) may grow 7 points over the
# level's starting utilization through the tree, repair and routing (WFU_MAX_UTIL)
utilization-check: $(CHECK_DEF)
	WFU_LEFS="$(WFU_LEFS)" DEF=$(CHECK_DEF) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) MAX_UTIL=$(MAX_UTIL_PCT) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_utilization.tcl

vt-check: $(CHECK_DEF)
	WFU_LEFS="$(WFU_LEFS)" DEF=$(CHECK_DEF) MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_vt_share.tcl

# hand-off views of a routed revision: GDS, abstract, netlist, parasitics, constraints by mode,
# and a timing view of each mode at each corner, each in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output. The views' constraints leave out
# the driving cell, which a timing model would otherwise count into every input arc. The abstract
# and the timing views are then copied into the repository.
# $(1) database, $(2) GDS, $(3) and $(4) the func and shift constraints, $(5) the views' folder,
# $(6) the repository's folder
define views_recipe
	rm -rf $(5) && mkdir -p $(5)
	grep -v '^set_driving_cell' $(3) > $(5)/wfu_func.sdc
	grep -v '^set_driving_cell' $(4) > $(5)/wfu_shift.sdc
	cp $(2) $(5)/wfu.gds
	for mode in func shift; do for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(WFU_CELL_LIBS)";; typical) libs="$(WFU_TYPICAL_LIBS)";; fast) libs="$(WFU_FAST_LIBS)";; esac; \
	  view=$(5)/wfu_$${mode}_$$corner; \
	  MODE=$$mode CORNER=$$corner LIBS="$$libs $(WFU_SRAM_LIBS)" ODB=$(1) SDC=$(5)/wfu_$$mode.sdc \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS=$(5) VIEWS_TOOL_TCL="$(VIEWS_TOOL_TCL)" \
	    $(OPENROAD_EXE) -exit -no_init -threads 8 $(FLOW_MK_DIR)/views.tcl > $(5)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(5)/$${mode}_$$corner.log; exit 1; }; \
	  test -s $$view.lib || { echo "no timing view for $$mode at $$corner"; exit 1; }; \
	  $(PYTHON_EXE) scripts/handoff_views.py splice $$view.lib $$view.ideal.lib $(VIEWS_IDEAL_CHECKS) \
	    >> $(5)/$${mode}_$$corner.log || exit 1; \
	  rm $$view.ideal.lib; \
	done; done
	for view in wfu.lef wfu.v wfu.spef wfu.gds wfu_func.sdc wfu_shift.sdc; do \
	  test -s $(5)/$$view || { echo "missing view $(5)/$$view"; exit 1; }; done
	$(PYTHON_EXE) scripts/handoff_views.py publish $(5) $(6) '$(VIEWS_FORBIDDEN)'
	ls -l $(5) $(6)
endef

# Setup checks that the constraints bound with set_max_delay -ignore_clock_latency: the core
# reset into its synchronizer, the fabric reset into the core's, and scan_en into the fabric
# registers. The timing model keeps no maximum delay, and would credit the capture latency.
VIEWS_IDEAL_CHECKS := core_rst_n:core_clk fab_rst_n:core_clk scan_en:fab_clk

# names that no file outside tools/ may carry
VIEWS_FORBIDDEN = $(subst $(space),|,$(notdir $(SYNTH_EXE) $(OPENROAD_EXE) $(SIM_EXE) $(EQUIV_EXE)))

WFU_VIEWS := $(WFU_BUILD)/views
WFU_VIEWS_COMMITTED ?= views/wfu
views-base: final
	$(call views_recipe,$(WFU_RESULTS)/6_final.odb,$(WFU_FINAL_GDS),$(WFU_SDC_FUNC),$(WFU_SDC_SHIFT),$(WFU_VIEWS),$(WFU_VIEWS_COMMITTED))

# Correlation of the timing views with the routed block. For each build, mode and corner, the
# worst setup and hold slack of each port group from the view in a parent netlist must agree
# with the block's own. A figure may read up to VIEWS_TOLERANCE_PS tighter in the view and up to
# VIEWS_LOOSER_PS looser, since a looser view hides a miss from the parent. The setup checks
# that the view takes from its ideal-clock model (VIEWS_IDEAL_CHECKS) have rows of their own and
# may read up to VIEWS_IDEAL_TOLERANCE_PS tighter: their setup time is looked up at a clock slew
# of zero, and views-ideal-bound derives that bound from the flops' tables and the runs' clock
# slews, and fails where it no longer covers them.
VIEWS_TOLERANCE_PS       ?= 5
VIEWS_LOOSER_PS          ?= 0.3
VIEWS_IDEAL_TOLERANCE_PS ?= 19
VIEWS_CORRELATION_LEVELS ?= wfu wfu_eco wfu_1g wfu_compact
VIEWS_CORRELATION_JOBS   ?= 2
VIEWS_SELFTEST_SWAP      ?= wfu:func:slow:fast

# one line per run: level, mode, corner, the view's corner; a swap gives a run the wrong view
views_runs = for level in $(1); do for mode in func shift; do for corner in slow typical fast; do \
  view=$$corner; test "$$level:$$mode:$$corner" = "$(word 1,$(subst :, ,$(2))):$(word 2,$(subst :, ,$(2))):$(word 3,$(subst :, ,$(2)))" \
    && view=$(word 4,$(subst :, ,$(2))); echo $$level $$mode $$corner $$view; done; done; done

views_correlation_check = $(PYTHON_EXE) scripts/views_correlation.py --tolerance $(VIEWS_TOLERANCE_PS) \
  --ideal-tolerance $(VIEWS_IDEAL_TOLERANCE_PS) --looser $(VIEWS_LOOSER_PS) --ideal-checks "$(VIEWS_IDEAL_CHECKS)"

sequential_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(lib)))
views_ideal_bound = $(PYTHON_EXE) scripts/views_ideal_bound.py --bound $(1) --slow $(call sequential_libs,$(WFU_CELL_LIBS)) \
  --typical $(call sequential_libs,$(WFU_TYPICAL_LIBS)) --fast $(call sequential_libs,$(WFU_FAST_LIBS))

# $(1) levels, $(2) swap, $(3) folder name under each build
define views_correlation_recipe
	@for level in $(1); do test -s build/$$level/views/wfu.v || { echo "FAIL no views of $$level: run make views"; exit 1; }; done
	@set -o pipefail; $(call views_runs,$(1),$(2)) | xargs -P $(VIEWS_CORRELATION_JOBS) -L 1 sh -c '\
	  level=$$0 mode=$$1 corner=$$2 view=$$3; run=build/$$level/$(3)/$${mode}_$$corner; \
	  case $$corner in slow) libs="$(WFU_CELL_LIBS)";; typical) libs="$(WFU_TYPICAL_LIBS)";; fast) libs="$(WFU_FAST_LIBS)";; esac; \
	  rm -rf $$run && mkdir -p $$run; \
	  RUN=$$run SIDE=block LIBS="$$libs $(WFU_SRAM_LIBS)" VIEWS=build/$$level/views SDC=build/$$level/views/wfu_$$mode.sdc \
	    IDEAL_CHECKS="$(VIEWS_IDEAL_CHECKS)" \
	    timeout 900 $(STA) -no_init -no_splash -threads 3 -exit scripts/views_correlation.tcl > $$run/block.log 2>&1 \
	  && RUN=$$run SIDE=view LIBS="$$libs" VIEW_LIB=build/$$level/views/wfu_$${mode}_$$view.lib IDEAL_CHECKS="$(VIEWS_IDEAL_CHECKS)" \
	    timeout 300 $(STA) -no_init -no_splash -threads 3 -exit scripts/views_correlation.tcl > $$run/view.log 2>&1 \
	  || echo "FAIL $$level $$mode $$corner: the timing session stopped, see $$run"' | tee build/views_correlation_$(3).log
	set -o pipefail; $(views_correlation_check) \
	  $$($(call views_runs,$(1),$(2)) | awk '{ print "build/" $$1 "/$(3)/" $$2 "_" $$3 }') | tee build/$(3).txt
	@! grep -q "^FAIL" build/views_correlation_$(3).log
	set -o pipefail; $(call views_ideal_bound,$(VIEWS_IDEAL_TOLERANCE_PS)) \
	  --runs $$($(call views_runs,$(1),$(2)) | awk '{ print "build/" $$1 "/$(3)/" $$2 "_" $$3 }') | tee build/$(3)_ideal_bound.txt
endef

STA ?= sta

.PHONY: views-correlation views-correlation-selftest
views-correlation:
	$(call views_correlation_recipe,$(VIEWS_CORRELATION_LEVELS),none:none:none:none,correlation)

# The same check with the base's fast functional view read in place of its slow one must fail.
# Then the rules alone, on copies of the base's slow functional run whose view figure of one
# row is set against the block's: a group 5.1 ps tighter, a group and a spliced check 0.4 ps
# looser, and a spliced check 19.1 ps tighter must each fail, the unchanged copy must pass, and
# the spliced-check bound must fail at 10 ps.
VIEWS_SELFTEST_DIR := build/views_selftest
views_selftest_case = mkdir -p $(VIEWS_SELFTEST_DIR)/$(1)/wfu/correlation/func_slow \
  && cp build/wfu/correlation/func_slow/block.txt $(VIEWS_SELFTEST_DIR)/$(1)/wfu/correlation/func_slow/ \
  && awk -v row="$(2)" -v change="$(3)" 'FNR == NR { block[$$1] = $$2; next } \
    $$1 == row { $$2 = sprintf("%.2f", block[row] + change) } { print }' \
    build/wfu/correlation/func_slow/block.txt build/wfu/correlation/func_slow/view.txt \
    > $(VIEWS_SELFTEST_DIR)/$(1)/wfu/correlation/func_slow/view.txt \
  && $(views_correlation_check) $(VIEWS_SELFTEST_DIR)/$(1)/wfu/correlation/func_slow > $(VIEWS_SELFTEST_DIR)/$(1).log

views-correlation-selftest:
	@if $(MAKE) --no-print-directory views-correlation-swap > build/views_correlation_selftest.log 2>&1; then \
	  echo "FAIL the correlation passed with the fast view in place of the slow one"; exit 1; fi
	@grep -m3 "FAIL" build/views_correlation_selftest.log
	@grep -q "^wfu .*func .*slow .*FAIL" build/views_correlation_selftest.log \
	  || { echo "FAIL the swapped view was not the one reported"; exit 1; }
	@echo "PASS the correlation fails with the fast view in place of the slow one"
	@test -s build/wfu/correlation/func_slow/view.txt || { echo "FAIL no correlation run of wfu to copy"; exit 1; }
	@rm -rf $(VIEWS_SELFTEST_DIR)
	@$(call views_selftest_case,unchanged,none,0) || { echo "FAIL the unchanged copy did not pass"; exit 1; }
	@for case in tighter:ingest:-5.1 looser:ahb:0.4 ideal_looser:ideal:scan_en:0.4 ideal_tighter:ideal:core_rst_n:-19.1; do \
	  name=$${case%%:*}; rest=$${case#*:}; row=$${rest%:*}; change=$${rest##*:}; \
	  if $(call views_selftest_case,$$name,$$row,$$change); then echo "FAIL $$row $$change ps passed"; exit 1; fi; \
	  grep "FAIL" $(VIEWS_SELFTEST_DIR)/$$name.log | head -2; \
	  grep -q "^wfu .* $$row .*FAIL" $(VIEWS_SELFTEST_DIR)/$$name.log || { echo "FAIL $$row was not the row reported"; exit 1; }; \
	done
	@if $(call views_ideal_bound,10) --runs build/wfu/correlation/func_slow build/wfu/correlation/func_typical build/wfu/correlation/func_fast \
	  > $(VIEWS_SELFTEST_DIR)/bound.log; then echo "FAIL the spliced-check bound passed at 10 ps"; exit 1; fi
	@tail -1 $(VIEWS_SELFTEST_DIR)/bound.log
	@echo "PASS the correlation fails on each rule's bad input"

# a probe: the same with INPUT_SLEW (ps) set in the environment, in a folder of its own
.PHONY: views-correlation-probe
views-correlation-probe:
	@test -n "$(INPUT_SLEW)" || { echo "FAIL set INPUT_SLEW"; exit 1; }
	$(call views_correlation_recipe,$(VIEWS_CORRELATION_LEVELS),none:none:none:none,correlation_slew$(INPUT_SLEW))

.PHONY: views-correlation-swap
views-correlation-swap:
	$(call views_correlation_recipe,wfu,$(VIEWS_SELFTEST_SWAP),correlation_swap)

# picture of the routed block
layout-picture: $(WFU_FINAL_DEF)
	mkdir -p build/flow
	QT_QPA_PLATFORM=offscreen WFU_LEFS="$(WFU_LEFS)" DEF=$(WFU_FINAL_DEF) IMAGE=doc/layout.png RESOLUTION=0.34 HIDE="M8 M9 V7 V8" \
	  $(OPENROAD) -exit -no_init -no_splash $(FLOW_MK_DIR)/picture.tcl > build/flow/layout_picture.log 2>&1

# floorplan picture of a routed block, or with DEF=... IMAGE=... of another revision
# the DEF is not a prerequisite, since its rule would start the whole flow
floorplan-picture: DEF ?= $(WFU_FINAL_DEF)
floorplan-picture: IMAGE ?= doc/floorplan.png
floorplan-picture:
	@test -f $(DEF) || { echo "$(DEF) is missing"; exit 1; }
	CORRIDOR="$(CORRIDOR)" $(PYTHON_EXE) $(FLOW_MK_DIR)/floorplan_picture.py $(DEF) $(IMAGE) $(WFU_LEFS)

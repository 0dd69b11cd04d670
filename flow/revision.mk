# the eco revision, built on the routed base database
WFU_ECO_RESULTS := $(WFU_BUILD)/results/asap7/wfu/eco
WFU_ECO_LOGS    := $(WFU_BUILD)/logs/asap7/wfu/eco
WFU_ECO_REPORTS := $(WFU_BUILD)/reports/asap7/wfu/eco
WFU_ECO_FINAL   := build/wfu_eco/final
WFU_ECO_SDC_FUNC  := constraints/wfu_eco_func.sdc
WFU_ECO_SDC_SHIFT := constraints/wfu_eco_shift.sdc
ECO_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=eco SDC_FILE=$(abspath $(WFU_ECO_SDC_FUNC))

.PHONY: eco-revision views-eco views

# the eco step is made again when its scripts' content changes, or when the base is newer
define stale_eco
	@mkdir -p $(WFU_STAMPS); cat $(1) | sha256sum > $(WFU_STAMPS)/eco.new; \
	if [ -f $(WFU_ECO_RESULTS)/6_1_fill.odb ] && ! cmp -s $(WFU_STAMPS)/eco.new $(WFU_STAMPS)/eco; then \
	  echo "inputs of the eco step changed: it is made again"; rm -f $(WFU_ECO_RESULTS)/6_1_fill.odb; \
	fi; \
	mv $(WFU_STAMPS)/eco.new $(WFU_STAMPS)/eco
endef

# the script starts from the base's final database and writes 6_1_fill.odb of its own variant;
# the stock final report and GDS merge then run on it
eco-revision: final
	mkdir -p $(WFU_ECO_RESULTS) $(WFU_ECO_FINAL)
	$(call stale_eco,flow/eco_revision.tcl flow/eco_revision.mk flow/plan.tcl $(WFU_ECO_SDC_FUNC))
	if [ ! -f $(WFU_ECO_RESULTS)/6_1_fill.odb ] || [ $(WFU_RESULTS)/6_final.odb -nt $(WFU_ECO_RESULTS)/6_1_fill.odb ]; then \
	  rm -f $(WFU_ECO_RESULTS)/6_1_fill.odb $(WFU_ECO_RESULTS)/6_final.* $(WFU_ECO_LOGS)/6_report.log; \
	  cp $(WFU_ECO_SDC_FUNC) $(WFU_ECO_RESULTS)/6_1_fill.sdc; \
	  $(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco_revision.tcl) RUN_LOG_NAME_STEM=6_0_eco_revision \
	    WFU_ECO_START=../base/6_final.odb > /dev/null || (tail -30 $(WFU_ECO_LOGS)/6_0_eco_revision.log; exit 1); \
	fi
	test -s $(WFU_ECO_RESULTS)/6_1_fill.odb
	cat $(WFU_ECO_REPORTS)/eco_revision.txt | sed -n '/^cells/,/^clock network/p;/^timing/,$$p'
	if [ ! -f $(WFU_ECO_RESULTS)/6_final.gds ] || [ $(WFU_ECO_RESULTS)/6_1_fill.odb -nt $(WFU_ECO_RESULTS)/6_final.gds ]; then \
	  $(ECO_ORFS_MAKE) do-6_report do-gds > $(WFU_ECO_LOGS)/6_finish.log 2>&1 || (tail -30 $(WFU_ECO_LOGS)/6_finish.log; exit 1); \
	  cp $(WFU_ECO_RESULTS)/6_1_fill.sdc $(WFU_ECO_RESULTS)/6_final.sdc; \
	fi
	cp $(WFU_ECO_RESULTS)/6_final.def $(WFU_ECO_FINAL)/final.def
	cp $(WFU_ECO_RESULTS)/6_final.gds $(WFU_ECO_FINAL)/final.gds
	cp $(WFU_ECO_RESULTS)/6_final.v $(WFU_ECO_FINAL)/final.v

# the project's checks on the eco revision: floorplan and pins (the correction pins on the east
# half of the south edge, in bit order), the clock tree with the SRAM pins, utilization, Vt share
# and the scan shift through every chain of the eco netlist
ECO_CHECK_VARS = CHECK_DIR=$(WFU_ECO_FINAL) CHECK_DEF=$(WFU_ECO_FINAL)/final.def CHECK_SDC=$(WFU_ECO_SDC_FUNC)
.PHONY: eco-checks eco-pin-check eco-pin-check-selftest eco-equivalence routing-layer-selftest
eco-checks: eco-pin-check eco-pin-check-selftest routing-layer-selftest
	$(MAKE) --no-print-directory clock-check utilization-check vt-check $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(WFU_ECO_FINAL)/final.v SCAN_RUN=scan_eco

eco-pin-check: eco-revision
	$(MAKE) --no-print-directory floorplan-check CHECK_PLACED_DEF=$(WFU_ECO_FINAL)/final.def WFU_REVISION=eco

# the same check must fail on the base's pin placement
eco-pin-check-selftest: final
	@if $(MAKE) --no-print-directory floorplan-check CHECK_PLACED_DEF=$(WFU_FINAL_DEF) WFU_REVISION=eco \
	    > $(WFU_ECO_FINAL)/pin_selftest.log 2>&1; then echo "FAIL the eco pin check passed on the base pins"; exit 1; fi
	@grep -m3 "cor_" $(WFU_ECO_FINAL)/pin_selftest.log
	@echo "PASS eco pin check fails on the base pins"

# hand-off views of the eco revision, and of both
views-eco: eco-revision
	$(call views_recipe,$(WFU_ECO_RESULTS)/6_final.odb,$(WFU_ECO_FINAL)/final.gds,$(WFU_ECO_SDC_FUNC),$(WFU_ECO_SDC_SHIFT),build/wfu_eco/views,views/wfu_eco)

views: views-base views-eco views-1g views-compact

# the routing-layer part of the same check must fail on a copy of the eco DEF with one signal
# wire moved from M7 to M8
routing-layer-selftest: eco-revision
	awk '/^NETS/ { nets = 1 } nets && !done && $$1 == "NEW" && $$2 == "M7" { sub(/NEW M7/, "NEW M8"); done = 1 } { print }' \
	  $(WFU_ECO_FINAL)/final.def > $(WFU_ECO_FINAL)/layer_fault.def
	@if $(MAKE) --no-print-directory floorplan-check CHECK_PLACED_DEF=$(WFU_ECO_FINAL)/layer_fault.def WFU_REVISION=eco \
	    > $(WFU_ECO_FINAL)/layer_selftest.log 2>&1; then echo "FAIL the routing-layer check passed on a wire on M8"; exit 1; fi
	@grep -m1 "routed on M8" $(WFU_ECO_FINAL)/layer_selftest.log || { echo "FAIL no wire on M8 was reported"; exit 1; }
	@echo "PASS routing-layer check fails on a signal wire on M8"

# the eco netlist against the frozen RTL, with the base job's settings
eco-equivalence: eco-revision
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(WFU_ECO_FINAL)/final.v EQUIV_RUN=equivalence_eco

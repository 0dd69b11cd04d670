# the 1 GHz speed grade, level wfu_1g: the same RTL, outline and scripts as the base, built into
# build/wfu_1g with its own constraints and settings. wfu_1g-TARGET makes the base's TARGET there.
WFU_1G_BUILD := build/wfu_1g
# the base's pin placement, which the speed grade keeps
WFU_BASE_PIN_MAP := $(WFU_RESULTS)/3_2_place_iop.tcl
WFU_1G_VARS   = WFU_BUILD=$(WFU_1G_BUILD) WFU_SDC_FUNC=constraints/wfu_1g_func.sdc \
  WFU_SDC_SHIFT=constraints/wfu_1g_shift.sdc WFU_FLOW_CONFIG=$(FLOW_MK_DIR)/wfu_1g.mk \
  WFU_PLACE_EXTRA="$(FLOW_MK_DIR)/wfu_1g_pins.tcl $(WFU_BASE_PIN_MAP)" SIMCHECKS_DIR=$(WFU_1G_BUILD)/simchecks
WFU_1G_RESULTS := $(WFU_1G_BUILD)/results/asap7/wfu/base

.PHONY: wfu_1g wfu_1g-probe-base
wfu_1g: wfu_1g-final

# every speed-grade target needs the base placed first, for its pin map
wfu_1g-%: base-pin-map
	$(MAKE) --no-print-directory $* $(WFU_1G_VARS)

.PHONY: base-pin-map
base-pin-map: place
	@test -s $(WFU_BASE_PIN_MAP) || { echo "the base's pin placement $(WFU_BASE_PIN_MAP) is missing"; exit 1; }

# a routed database timed at one corner against given constraints, failing endpoints by unit:
# PROBE_ODB, PROBE_SDC, PROBE_CORNER (slow or fast), PROBE_REPORT, and PROBE_NEAR (ps), the slack
# under which an endpoint counts (0: the failing ones)
PROBE_CORNER ?= slow
PROBE_NEAR   ?= 0
.PHONY: timing-probe
timing-probe:
	@test -f $(PROBE_ODB) || { echo "$(PROBE_ODB) is missing"; exit 1; }
	mkdir -p $(dir $(PROBE_REPORT))
	CORNER=$(PROBE_CORNER) LIBS="$(if $(filter fast,$(PROBE_CORNER)),$(WFU_FAST_LIBS),$(WFU_CELL_LIBS)) $(WFU_SRAM_LIBS)" \
	  ODB=$(PROBE_ODB) SDC=$(PROBE_SDC) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT=$(PROBE_REPORT) NEAR=$(PROBE_NEAR) \
	  $(OPENROAD_EXE) -exit -no_init -threads 8 $(FLOW_MK_DIR)/timing_probe.tcl > $(PROBE_REPORT).log 2>&1 \
	  || { tail -20 $(PROBE_REPORT).log; exit 1; }
	sed -n '1,/^total/p' $(PROBE_REPORT)

# the routed base at the speed grade's period, setup at the slow corner and hold at the fast
wfu_1g-probe-base: final
	$(MAKE) --no-print-directory timing-probe PROBE_ODB=$(WFU_RESULTS)/6_final.odb PROBE_SDC=constraints/wfu_1g_func.sdc \
	  PROBE_CORNER=slow PROBE_REPORT=$(WFU_1G_BUILD)/probe/base_setup.txt
	$(MAKE) --no-print-directory timing-probe PROBE_ODB=$(WFU_RESULTS)/6_final.odb PROBE_SDC=constraints/wfu_1g_func.sdc \
	  PROBE_CORNER=fast PROBE_REPORT=$(WFU_1G_BUILD)/probe/base_hold.txt

# the speed grade's routed database: setup endpoints within 60 ps at the slow corner, hold
# endpoints within 10 ps at the fast corner
.PHONY: wfu_1g-probe
wfu_1g-probe: wfu_1g-final
	$(MAKE) --no-print-directory timing-probe PROBE_ODB=$(WFU_1G_RESULTS)/6_final.odb PROBE_SDC=constraints/wfu_1g_func.sdc \
	  PROBE_CORNER=slow PROBE_NEAR=60 PROBE_REPORT=$(WFU_1G_BUILD)/probe/setup.txt
	$(MAKE) --no-print-directory timing-probe PROBE_ODB=$(WFU_1G_RESULTS)/6_final.odb PROBE_SDC=constraints/wfu_1g_func.sdc \
	  PROBE_CORNER=fast PROBE_NEAR=10 PROBE_REPORT=$(WFU_1G_BUILD)/probe/hold.txt

WFU_1G_CONFIG := signoff/wfu_1g.toml

# CI: the speed grade's design description, its lock, design and bench checks at 1.000 ns, and
# the early check of its constraints and taps on its placed layout
.PHONY: wfu_1g-ci wfu_1g-design-check wfu_1g-design-check-selftest wfu_1g-function wfu_1g-early
wfu_1g-ci: wfu_1g-design-check wfu_1g-design-check-selftest wfu_1g-function wfu_1g-early wfu_1g-floorplan-compare

wfu_1g-design-check:
	$(PYTHON_EXE) scripts/speed_grade_design.py --check designs/wfu_1g.json

# the same check must fail on a copy whose core clock is still at 1.111 ns
wfu_1g-design-check-selftest:
	mkdir -p $(WFU_1G_BUILD)
	sed 's/"period_ns": 1.0,/"period_ns": 1.111,/' designs/wfu_1g.json > $(WFU_1G_BUILD)/design_fault.json
	@if $(PYTHON_EXE) scripts/speed_grade_design.py --check $(WFU_1G_BUILD)/design_fault.json; then \
	  echo "FAIL the design check passed on a core clock of 1.111 ns"; exit 1; fi
	@echo "PASS the design check fails on a core clock of 1.111 ns"

wfu_1g-function:
	$(SIGNOFF) run $(WFU_1G_CONFIG) --only lock,design,bench --out build/signoff/wfu_1g_function

# the speed grade's outline, macros, grid and pin map against the base's, placed layouts in CI
# and routed ones in the checks; the same comparison must fail on the eco revision's pins
COMPARE_STAGE ?= place
.PHONY: wfu_1g-floorplan-compare wfu_1g-floorplan-compare-selftest
wfu_1g-floorplan-compare: wfu_1g-$(COMPARE_STAGE)
	$(PYTHON_EXE) scripts/compare_floorplan.py $(if $(filter place,$(COMPARE_STAGE)),$(WFU_PLACED_DEF) \
	  $(WFU_1G_BUILD)/place/placed.def,$(WFU_FINAL_DEF) $(WFU_1G_BUILD)/final/final.def)

wfu_1g-floorplan-compare-selftest: eco-revision
	@if $(PYTHON_EXE) scripts/compare_floorplan.py $(WFU_FINAL_DEF) $(WFU_ECO_FINAL)/final.def \
	    > $(WFU_1G_BUILD)/compare_selftest.log; then echo "FAIL the comparison passed on the eco revision's pins"; exit 1; fi
	@grep -m1 "^FAIL pins" $(WFU_1G_BUILD)/compare_selftest.log || { echo "FAIL no pin was reported"; exit 1; }
	@echo "PASS the floorplan comparison fails on the eco revision's pins"

wfu_1g-early: wfu_1g-place
	$(SIGNOFF) run $(WFU_1G_CONFIG) --early $(WFU_1G_BUILD)/place/placed.def

# the project's checks of the routed speed grade: clock tree with the SRAM pins at both
# corners, utilization, SLVT share, the scan shift through every chain of the routed netlist,
# and the routed netlist's equivalence with the RTL, with the base job's settings
.PHONY: wfu_1g-checks
wfu_1g-checks: wfu_1g-final
	$(MAKE) --no-print-directory wfu_1g-floorplan-compare COMPARE_STAGE=final
	$(MAKE) --no-print-directory wfu_1g-floorplan-compare-selftest
	$(MAKE) --no-print-directory clock-check utilization-check vt-check $(WFU_1G_VARS)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(WFU_1G_BUILD)/final/final.v SCAN_RUN=scan_final $(WFU_1G_VARS)
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(WFU_1G_BUILD)/final/final.v EQUIV_RUN=equivalence_final \
	  $(WFU_1G_VARS)

# hand-off views of the speed grade, in build/wfu_1g/views and views/wfu_1g
.PHONY: views-1g
views-1g:
	$(MAKE) --no-print-directory wfu_1g-views-base WFU_VIEWS_COMMITTED=views/wfu_1g

# the compact derivative, level wfu_compact: the same RTL, constraints and targets as the base in
# a smaller outline, built into build/wfu_compact with its own settings (flow/wfu_compact.mk).
# wfu_compact-TARGET makes the base's TARGET there. Its synthesis is the base's, copied when
# the RTL, the constraints and the synthesis script are the same.
WFU_COMPACT_BUILD := build/wfu_compact
WFU_COMPACT_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/wfu_compact_,plan.tcl macros.tcl blockages.tcl pdn.tcl pins.tcl)
WFU_COMPACT_VARS = WFU_BUILD=$(WFU_COMPACT_BUILD) WFU_FLOW_CONFIG=$(FLOW_MK_DIR)/wfu_compact.mk \
  WFU_FLOORPLAN_EXTRA="$(WFU_COMPACT_SCRIPTS)" WFU_PLACE_EXTRA="$(FLOW_MK_DIR)/wfu_compact_pin_order.tcl" \
  WFU_SYNTH_FROM=$(WFU_BUILD) SIMCHECKS_DIR=$(WFU_COMPACT_BUILD)/simchecks
WFU_COMPACT_RESULTS := $(WFU_COMPACT_BUILD)/results/asap7/wfu/base
WFU_COMPACT_CONFIG  := signoff/wfu_compact.toml

.PHONY: wfu_compact
wfu_compact: wfu_compact-final

# every target of the derivative needs the base's synthesis first, which it reuses
wfu_compact-%: synth
	$(MAKE) --no-print-directory $* $(WFU_COMPACT_VARS)

# CI: the lock with the derivative's files, the early check of its placed layout, and its
# floorplan check with the self-test of the derivative's rules
.PHONY: wfu_compact-ci wfu_compact-lock wfu_compact-early
wfu_compact-ci: wfu_compact-lock wfu_compact-early wfu_compact-floorplan-check wfu_compact-floorplan-check-selftest

wfu_compact-lock:
	$(SIGNOFF) run $(WFU_COMPACT_CONFIG) --only lock --out build/signoff/wfu_compact_lock

wfu_compact-early: wfu_compact-place
	$(SIGNOFF) run $(WFU_COMPACT_CONFIG) --early $(WFU_COMPACT_BUILD)/place/placed.def --out build/signoff/wfu_compact_early

# each rule of the derivative's floorplan check must fail on a bad input: the base's layouts
# (outline, utilization, and north pins near the M5 straps) against the derivative's settings, the
# derivative's own layout with a ratio range that excludes it and with the base's insets, and
# copies of its DEF with two ingest pins or the correction stream's valid and ready swapped
COMPACT_SELFTEST := $(WFU_COMPACT_BUILD)/floorplan_selftest
COMPACT_CHECK = $(MAKE) --no-print-directory floorplan-check $(WFU_COMPACT_VARS)
.PHONY: wfu_compact-floorplan-check-selftest
wfu_compact-floorplan-check-selftest: wfu_compact-place place
	mkdir -p $(COMPACT_SELFTEST)
	$(PYTHON_EXE) scripts/swap_pins.py $(WFU_COMPACT_BUILD)/place/placed.def 'ing_data[5]' 'ing_data[6]' \
	  $(COMPACT_SELFTEST)/ingest_swapped.def
	$(PYTHON_EXE) scripts/swap_pins.py $(WFU_COMPACT_BUILD)/place/placed.def cor_valid cor_ready \
	  $(COMPACT_SELFTEST)/handshake_swapped.def
	@set -e; for case in \
	    "outline:FAIL outline:CHECK_FLOORPLAN_DEF=$(WFU_FLOORPLAN_DEF) CHECK_PLACED_DEF=$(WFU_PLACED_DEF)" \
	    "utilization:FAIL utilization:CHECK_FLOORPLAN_DEF=$(WFU_FLOORPLAN_DEF) CHECK_PLACED_DEF=$(WFU_PLACED_DEF)" \
	    "straps:from a supply strap on M5, within 0.2 um:CHECK_FLOORPLAN_DEF=$(WFU_FLOORPLAN_DEF) CHECK_PLACED_DEF=$(WFU_PLACED_DEF)" \
	    "ratio:core aspect ratio is 1.221, outside 1.3 to 1.6:CORE_RATIO=1.3-1.6" \
	    "insets:is 0.02 um below the north edge, the plan says 8:MACRO_INSETS='syndrome:each:8 match:stack:8'" \
	    "ingest:pin 6 of the west sequence is ing_data\[6\], not ing_data\[5\]:CHECK_PLACED_DEF=$(COMPACT_SELFTEST)/ingest_swapped.def" \
	    "handshake:of the east sequence is cor_ready, not cor_valid:CHECK_PLACED_DEF=$(COMPACT_SELFTEST)/handshake_swapped.def"; do \
	  name=$${case%%:*}; rest=$${case#*:}; says=$${rest%%:*}; vars=$${rest#*:}; \
	  log=$(COMPACT_SELFTEST)/$$name.log; \
	  if eval $(COMPACT_CHECK) $$vars > $$log 2>&1; then echo "FAIL the $$name case passed, see $$log"; exit 1; fi; \
	  grep -q -- "$$says" $$log || { echo "FAIL the $$name case did not say '$$says', see $$log"; exit 1; }; \
	  echo "ok   $$name: $$(grep -m1 -- "$$says" $$log | sed 's/^ *//')"; \
	done
	@echo "PASS the derivative's floorplan rules fail on bad inputs"

# the project's checks of the routed derivative: floorplan, clock tree with the SRAM pins at both
# corners, utilization, SLVT share, the scan shift through every chain of the routed netlist, and
# the routed netlist's equivalence with the RTL
.PHONY: wfu_compact-checks
wfu_compact-checks: wfu_compact-final
	$(MAKE) --no-print-directory floorplan-check CHECK_PLACED_DEF=$(WFU_COMPACT_BUILD)/final/final.def $(WFU_COMPACT_VARS)
	$(MAKE) --no-print-directory clock-check utilization-check vt-check $(WFU_COMPACT_VARS)
	$(MAKE) --no-print-directory utilization-check MAX_UTIL_PCT=60 $(WFU_COMPACT_VARS) > $(WFU_COMPACT_BUILD)/utilization_selftest.log 2>&1 \
	  && { echo "FAIL the routed utilization passed at 60%"; exit 1; } || grep -m1 "^FAIL" $(WFU_COMPACT_BUILD)/utilization_selftest.log
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(WFU_COMPACT_BUILD)/final/final.v SCAN_RUN=scan_final $(WFU_COMPACT_VARS)
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(WFU_COMPACT_BUILD)/final/final.v EQUIV_RUN=equivalence_final \
	  $(WFU_COMPACT_VARS)

# hand-off views of the derivative, in build/wfu_compact/views and views/wfu_compact
.PHONY: views-compact
views-compact:
	$(MAKE) --no-print-directory wfu_compact-views-base WFU_VIEWS_COMMITTED=views/wfu_compact

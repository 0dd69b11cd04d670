# the 1 GHz speed grade, level wfu_1g: the same RTL, outline and scripts as the base, built into
# build/wfu_1g with its own constraints and settings. wfu_1g-TARGET makes the base's TARGET there.
WFU_1G_BUILD := build/wfu_1g
WFU_1G_VARS   = WFU_BUILD=$(WFU_1G_BUILD) WFU_SDC_FUNC=constraints/wfu_1g_func.sdc \
  WFU_SDC_SHIFT=constraints/wfu_1g_shift.sdc WFU_FLOW_CONFIG=$(FLOW_MK_DIR)/wfu_1g.mk \
  SIMCHECKS_DIR=$(WFU_1G_BUILD)/simchecks
WFU_1G_RESULTS := $(WFU_1G_BUILD)/results/asap7/wfu/base

.PHONY: wfu_1g wfu_1g-probe-base
wfu_1g: wfu_1g-final

wfu_1g-%:
	$(MAKE) --no-print-directory $* $(WFU_1G_VARS)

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

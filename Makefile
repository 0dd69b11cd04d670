SHELL := /bin/bash

include flow/flow.mk
include scripts/simchecks.mk

SIGNOFF ?= signoff
CONFIG  := signoff/wfu.toml

.PHONY: all ci test bench signoff-function signoff-early signoff routed-checks

all: place

# the checks that run on every landing
ci: signoff-function place flow-check floorplan-check equivalence signoff-early scan-shift reset-xcheck

test: ci

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

signoff-early: $(WFU_PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(WFU_PLACED_DEF)

signoff: final
	$(SIGNOFF) run $(CONFIG)

# the project's own checks of the routed block
routed-checks: clock-check utilization-check vt-check
	$(MAKE) scan-shift SCAN_NETLIST=$(WFU_FINAL)/final.v SCAN_RUN=scan_final

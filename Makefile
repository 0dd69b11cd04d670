SHELL := /bin/bash

include flow/flow.mk
include flow/revision.mk
include flow/speed_grade.mk
include flow/compact.mk
include scripts/simchecks.mk
include scripts/proof.mk

SIGNOFF ?= signoff
CONFIG  := signoff/wfu.toml
ECO_CONFIG := signoff/wfu_eco.toml

.PHONY: all ci test equivalence-ci bench signoff-function signoff-early signoff project-checks release routed-checks \
  routed-checks-selftest

all: place

# the checks that run on every landing
ci: signoff-function place flow-check floorplan-check equivalence-ci signoff-early scan-shift reset-xcheck \
  bench-assertions bench-compare bench-compare-selftest proof proof-selftest wfu_1g-ci wfu_compact-ci

test: ci

# the bench's logs stay in a folder of their own for bench-compare, since each run empties its own
FUNCTION_OUT := build/signoff/wfu_function

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(FUNCTION_OUT)

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)

signoff-early: $(WFU_PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(WFU_PLACED_DEF)

# release: both revisions, the speed grade and the compact derivative from the repository, their
# hand-off views, which the sign-off compares with the committed ones, the whole sign-off of each
# level, the project's own checks of the four routed layouts, then the release bars of the four
# levels; a level's whole run and its release run read the same layout. A failed run or project
# check does not stop the rest, but fails the target at the end. SIGNOFF_RECORD=--record writes the
# whole runs' figures to runs/signoff.csv, which the release runs then compare with.
SIGNOFF_CORES ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_CONFIGS := $(CONFIG) $(ECO_CONFIG) $(WFU_1G_CONFIG) $(WFU_COMPACT_CONFIG)
signoff: final eco-revision wfu_1g-final wfu_compact-final views
	rm -f build/signoff.failed
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || echo "whole $$config" >> build/signoff.failed; \
	done
	$(MAKE) --no-print-directory -k project-checks || echo "project-checks" >> build/signoff.failed
	$(MAKE) --no-print-directory release || echo "release" >> build/signoff.failed
	@test ! -s build/signoff.failed || { echo "FAIL $$(paste -sd, build/signoff.failed): see the output above"; exit 1; }

project-checks: routed-checks routed-checks-selftest equivalence eco-checks eco-equivalence wfu_1g-checks \
  wfu_compact-checks views-correlation views-correlation-selftest clock-cells-check clock-cells-check-selftest

# Clock inverters on data nets: the layout flow may not use them (DONT_USE_CELLS), and none of
# the four layouts may carry one.
CLOCK_CELLS_ALLOWED := build/wfu/final/final.def:0 build/wfu_eco/final/final.def:0 \
  build/wfu_1g/final/final.def:0 build/wfu_compact/final/final.def:0

.PHONY: clock-cells-check clock-cells-check-selftest
clock-cells-check:
	set -o pipefail; $(PYTHON_EXE) scripts/count_clock_cells.py $(CLOCK_CELLS_ALLOWED) | tee build/clock_cells.txt | grep -v "^  "

# a copy of the derivative's layout with one inverter on a data net made a clock inverter must fail
clock-cells-check-selftest:
	awk '!done && /^ *- [^ ]+ INVx[0-9]+_ASAP7_75t_R / { sub(/INVx[0-9]+_ASAP7_75t_R/, "CKINVDCx20_ASAP7_75t_R"); done = 1 } { print }' \
	  build/wfu_compact/final/final.def > build/clock_cells_fault.def
	@if $(PYTHON_EXE) scripts/count_clock_cells.py build/clock_cells_fault.def:0 > build/clock_cells_selftest.txt; then \
	  echo "FAIL the clock-cell check passed a clock inverter on a data net"; exit 1; fi
	@grep "^FAIL" build/clock_cells_selftest.txt
	@echo "PASS the clock-cell check fails on a layout with a clock inverter on a data net"

release:
	@failed=0; for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config --release -j $(SIGNOFF_CORES) --out build/signoff/$$(basename $$config .toml)_release \
	    || failed=1; \
	done; exit $$failed

# the project's own checks of the routed block
routed-checks: clock-check utilization-check vt-check
	$(MAKE) scan-shift SCAN_NETLIST=$(WFU_FINAL)/final.v SCAN_RUN=scan_final

# each routed check, with its bound set below the figure that the routed block measures, must
# fail with a FAIL line
ROUTED_SELFTEST_CASES = clock-check:CLOCK_MAX_SKEW_PS=20 clock-check:CLOCK_MAX_INSERTION_PS=200 \
  utilization-check:MAX_UTIL_PCT=50 vt-check:MAX_SLVT_PCT=1
routed-checks-selftest: $(WFU_FINAL_DEF)
	@for case in $(ROUTED_SELFTEST_CASES); do \
	  log=$(WFU_FINAL)/selftest_$${case//[:=]/_}.log; \
	  if $(MAKE) --no-print-directory $${case%%:*} $${case#*:} > $$log 2>&1; then \
	    echo "FAIL $$case passed"; exit 1; fi; \
	  grep -q "^FAIL" $$log || { echo "FAIL $$case stopped without a FAIL line, see $$log"; exit 1; }; \
	  echo "ok   $$case: $$(grep -m1 '^FAIL' $$log)"; \
	done; echo "PASS routed-checks self-test"

# The placed netlist's equivalence proof. A proof that fails or stays undecided is a miss, and CI
# goes on only while signoff/pending lists it as equivalence_place; a proof that passes with the
# row still listed fails, so the row goes as soon as the proof is back.
EQUIV_CI_BUDGET_S ?= 1200
equivalence-ci:
	@if $(MAKE) --no-print-directory equivalence EQUIV_BUDGET_S=$(EQUIV_CI_BUDGET_S); then \
	  if grep -q '^equivalence_place ' signoff/pending; then \
	    echo "FAIL equivalence proved: remove the row equivalence_place from signoff/pending"; exit 1; fi; \
	  echo "PASS equivalence"; \
	elif grep -q '^equivalence_place ' signoff/pending; then \
	  echo "MISS equivalence not proved, listed as equivalence_place in signoff/pending"; \
	else \
	  echo "FAIL equivalence not proved and not listed in signoff/pending"; exit 1; fi

ifndef WFU_TOP
include flow/flow.mk
endif
include tools/sim_checks.mk

SIMCHECKS_DIR := build/simchecks
VERILATOR     ?= verilator
SIM_MODELS    := sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/ICGx2_ASAP7_75t_R.v

.PHONY: simchecks scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest bench-assertions \
  bench-assertions-selftest bench-compare bench-compare-selftest

simchecks: scan-shift reset-xcheck bench-assertions

# scan shift through every chain of the latest stitched netlist
SCAN_NETLIST      ?= $(WFU_PLACED_NETLIST)
SCAN_CHAIN_REPORT ?= $(WFU_BUILD)/reports/asap7/wfu/base/scan_chains.txt
SCAN_RUN          ?= scan_place
SCAN_THREADS      ?= 4
SCAN_TIMEOUT_S    ?= 120
STDCELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
CELL_GROUPS       := AO INVBUF OA SIMPLE

# The kit's models are written for RVT only; the LVT and SLVT cells get run-time copies under
# new names. Scan flops come from tests/scan_cells.v and the clock gate from sim/. The C++ is
# built unoptimized and split finely: an optimized build took eight minutes, this one takes
# about fifteen seconds.
SCAN_VERILATOR_FLAGS := --binary --timing -j $(SCAN_THREADS) --build-jobs $(SCAN_THREADS) \
  --timescale 1ns/1ps --x-initial fast --x-assign fast --output-split 20000 --output-split-cfuncs 2000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# netlist $(1) and stitch report $(2), run in folder $(3)
define scan_shift_run
	@test -s $(1) || (echo "SCAN FAIL: no netlist $(1)"; exit 1)
	@test -s $(2) || (echo "SCAN FAIL: no chain report $(2)"; exit 1)
	@test ! $(2) -nt $(1) || (echo "SCAN FAIL: $(2) is newer than $(1); the layout has not finished"; exit 1)
	rm -rf $(3) && mkdir -p $(3)/cells
	cp $(1) $(3)/netlist.v
	cp $(2) $(3)/scan_chains.txt
	for group in $(CELL_GROUPS); do \
	  model=$$(ls $(STDCELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(3)/cells/$${group}_$$vt.v; done; \
	done
	$(PYTHON_EXE) scripts/scan_chains.py $(3)/netlist.v $(3)/scan_chains.txt $(3) > $(3)/trace.log \
	  || touch $(3)/trace.failed; cat $(3)/trace.log
	$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --top-module scan_shift_tb -Mdir $(3)/obj -o scan_shift_tb \
	  tests/scan_shift_tb.sv $(3)/netlist.v $(foreach group,$(CELL_GROUPS),$(wildcard $(STDCELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
	  $(3)/cells/*.v tests/scan_cells.v $(SIM_MODELS) > $(3)/build.log 2>&1 || (tail -20 $(3)/build.log; exit 1)
	timeout $(SCAN_TIMEOUT_S) $(3)/obj/scan_shift_tb +chains=$(3)/chains.hex > $(3)/shift.log 2>&1; \
	  echo $$? > $(3)/shift.status
endef

SCAN_DIR := $(SIMCHECKS_DIR)/$(SCAN_RUN)

scan-shift:
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAIN_REPORT),$(SCAN_DIR))
	@grep -E "^(both|core_clk|fab_clk|SCAN) " $(SCAN_DIR)/shift.log; \
	  if [ -f $(SCAN_DIR)/trace.failed ]; then echo "SCAN FAIL: the netlist's chains differ from the stitch report"; exit 1; fi; \
	  test "$$(cat $(SCAN_DIR)/shift.status)" = 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log \
	  || (echo "SCAN FAIL: see $(SCAN_DIR)/shift.log"; exit 1)

# The same check on a copy of the netlist with four faults must fail on exactly these chains:
# chain 3 one flop short, chain 7 open, and a flop each of chains 10 and 16 on the other's clock.
# The exchanged clocks pass with both clocks running, and fail when each clock shifts alone.
SCAN_FAULTS := bypass:3:100 open:7:200 clocks:10:300:16:30
SCAN_FAULT_RESULTS := both 3,both 7,core_clk 10,core_clk 3,core_clk 7,fab_clk 16
SCAN_FAULT_TRACES := 10,16,3,7

scan-shift-selftest:
	@test -s $(SCAN_NETLIST) || (echo "SCAN FAIL: no netlist $(SCAN_NETLIST)"; exit 1)
	mkdir -p $(SIMCHECKS_DIR)
	$(PYTHON_EXE) scripts/scan_break.py $(SCAN_NETLIST) $(SIMCHECKS_DIR)/scan_faults.v $(SCAN_FAULTS)
	$(call scan_shift_run,$(SIMCHECKS_DIR)/scan_faults.v,$(SCAN_CHAIN_REPORT),$(SIMCHECKS_DIR)/scan_faults)
	@dir=$(SIMCHECKS_DIR)/scan_faults; grep -E "FAIL" $$dir/shift.log; \
	  results=$$(grep -E "^(both|core_clk|fab_clk) .*FAIL" $$dir/shift.log | awk '{print $$1, $$3}' | LC_ALL=C sort | paste -sd,); \
	  traces=$$(grep -oE "^TRACE FAIL chain [0-9]+" $$dir/trace.log | awk '{print $$4}' | LC_ALL=C sort | paste -sd,); \
	  echo "failed results: $$results"; echo "failed traces: $$traces"; \
	  test "$$(cat $$dir/shift.status)" != 0 && test -f $$dir/trace.failed \
	  && test "$$results" = "$(SCAN_FAULT_RESULTS)" && test "$$traces" = "$(SCAN_FAULT_TRACES)" \
	  && echo "SCAN SELFTEST PASS: the faults were found" \
	  || (echo "SCAN SELFTEST FAIL: expected results $(SCAN_FAULT_RESULTS) and traces $(SCAN_FAULT_TRACES)"; exit 1)

# four-state reset check on the RTL
XCHECK_DIR       := $(SIMCHECKS_DIR)/xcheck
XCHECK_TIMEOUT_S ?= 300

# RTL files $(1), run in folder $(2)
define reset_xcheck_run
	@test -n "$(strip $(1))" || (echo "XCHECK FAIL: design.json lists no RTL files"; exit 1)
	rm -rf $(2) && mkdir -p $(2)
	timeout $(XCHECK_TIMEOUT_S) $(call sim_check_command,reset_xcheck_tb,$(addprefix -I,$(WFU_RTL_INCLUDES)) \
	  $(1) $(SIM_MODELS) tests/reset_xcheck_tb.sv) \
	  > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	@grep -E "XCHECK" $(2)/sim.log || true
endef

reset-xcheck:
	$(call reset_xcheck_run,$(WFU_RTL_FILES),$(XCHECK_DIR))
	@test "$$(cat $(XCHECK_DIR)/sim.status)" = 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/sim.log \
	  || (echo "XCHECK FAIL: see $(XCHECK_DIR)/sim.log"; exit 1)

# The same check on a copy of the RTL whose read pipeline in the commit block has lost its
# reset must report cor_valid unknown.
XCHECK_FAULT_DIR := $(SIMCHECKS_DIR)/xcheck_fault
XCHECK_FAULT_RTL := $(addprefix $(XCHECK_FAULT_DIR)/,$(WFU_RTL_FILES))

reset-xcheck-selftest:
	rm -rf $(XCHECK_FAULT_DIR) && mkdir -p $(XCHECK_FAULT_DIR)
	cp --parents $(WFU_RTL_FILES) $(XCHECK_FAULT_DIR)/
	sed -i "s/flight_q <= '0;/flight_q <= flight_q;/" $(XCHECK_FAULT_DIR)/rtl/wfu_commit.sv
	@test "$$(diff rtl/wfu_commit.sv $(XCHECK_FAULT_DIR)/rtl/wfu_commit.sv | grep -c '^>')" = 1 \
	  || (echo "XCHECK SELFTEST FAIL: the reset of flight_q was not found"; exit 1)
	$(call reset_xcheck_run,$(XCHECK_FAULT_RTL),$(XCHECK_FAULT_DIR)/run)
	@test "$$(cat $(XCHECK_FAULT_DIR)/run/sim.status)" != 0 && grep -q "cor_valid is x" $(XCHECK_FAULT_DIR)/run/sim.log \
	  && echo "XCHECK SELFTEST PASS: the missing reset was found" \
	  || (echo "XCHECK SELFTEST FAIL: cor_valid was not reported unknown"; exit 1)

# the assertions of tests/assertions, bound into the RTL, over every run of the sign-off's bench
ASSERT_DIR       := $(SIMCHECKS_DIR)/assertions
ASSERT_RTL        = $(WFU_RTL_FILES)
ASSERT_FILES     := $(sort $(wildcard tests/assertions/*.sv))
ASSERT_RULES     := pick_in_range sram_enable grant_order boundary_wait matcher_start matcher_empty
ASSERT_TIMEOUT_S ?= 120
BENCH_LIST       := tb/wfu_tb.f
BENCH_FILES       = $(shell cat $(BENCH_LIST))
BENCH_TOP         = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_TIMESCALE   = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

# one line for each run of design.json: a name, then its plusargs with the first clock's period last
BENCH_RUNS = $(PYTHON_EXE) -c 'import json, re; design = json.load(open("design.json")); \
  period = design["clocks"][0]["period_ns"]; \
  [print(re.sub(r"\W+", "_", args.replace("+", " ").strip()), args, f"+period_ns={period}") \
   for args in design["bench"]["plusargs"]]'

# contended cycles of the boundary banks in each run, per bank and per pair of engines, from the
# closing lines of the boundary checker
CONTENTION_TABLE = FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); runs[++count] = run } \
  /^CONTENTION bank/ { bank[run, $$3] = $$5; mixed[run] += $$7 } \
  /^CONTENTION engines/ { pair[run, $$3 $$4] = $$6 } \
  /^CONTENTION longest_wait/ { longest[run] = $$3 } \
  END { printf "%-20s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %4s\n", "contention", "bank0", "bank1", "bank2", \
          "bank3", "wr_rd", "e0e1", "e0e2", "e0e3", "e1e2", "e1e3", "e2e3", "wait"; \
        split("0 1 2 3", banks, " "); split("01 02 03 12 13 23", pairs, " "); \
        for (i = 1; i <= count; i++) { \
          run = runs[i]; printf "%-20s", run; \
          for (b = 1; b <= 4; b++) { printf " %6d", bank[run, banks[b]]; total["b" b] += bank[run, banks[b]] } \
          printf " %6d", mixed[run]; total["mixed"] += mixed[run]; \
          for (p = 1; p <= 6; p++) { printf " %6d", pair[run, pairs[p]]; total["p" p] += pair[run, pairs[p]] } \
          printf " %4d\n", longest[run]; if (longest[run] > total["wait"]) total["wait"] = longest[run] } \
        printf "%-20s", "total"; for (b = 1; b <= 4; b++) printf " %6d", total["b" b]; printf " %6d", total["mixed"]; \
        for (p = 1; p <= 6; p++) printf " %6d", total["p" p]; printf " %4d\n", total["wait"] }

# the same by side of the boundary: both requests left, both right, or one of each (across), for
# the bank and for each pair of engines as left/right/across
CONTENTION_SIDES = FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); runs[++count] = run } \
  /^CONTENTION sides/ { side[run, "l"] = $$4; side[run, "r"] = $$6; side[run, "x"] = $$8 } \
  /^CONTENTION side_engines/ { pair[run, $$3 $$4] = $$6 "/" $$8 "/" $$10 } \
  END { printf "%-20s %6s %6s %6s %12s %12s %12s %12s %12s %12s\n", "sides", "left", "right", "across", \
          "e0e1", "e0e2", "e0e3", "e1e2", "e1e3", "e2e3"; \
        split("01 02 03 12 13 23", pairs, " "); \
        for (i = 1; i <= count; i++) { \
          run = runs[i]; printf "%-20s %6d %6d %6d", run, side[run, "l"], side[run, "r"], side[run, "x"]; \
          for (p = 1; p <= 6; p++) printf " %12s", pair[run, pairs[p]]; printf "\n" } }

# A run passes with exit status 0, BENCH PASS, no BENCH FAIL and no failed assertion, and with
# the closing count of every rule, which shows that the checkers were bound and the run ended.
# A rule whose condition never held in any run fails the target.
bench-assertions:
	@test -n "$(strip $(ASSERT_RTL))" || (echo "FAIL bench-assertions: design.json lists no RTL files"; exit 1)
	@test -n "$(ASSERT_FILES)" || (echo "FAIL bench-assertions: no checkers in tests/assertions"; exit 1)
	@test -n "$(strip $(BENCH_FILES))" || (echo "FAIL bench-assertions: no bench files in $(BENCH_LIST)"; exit 1)
	rm -rf $(ASSERT_DIR) && mkdir -p $(ASSERT_DIR)
	$(BENCH_RUNS) > $(ASSERT_DIR)/runs.txt
	@test -s $(ASSERT_DIR)/runs.txt || (echo "FAIL bench-assertions: design.json lists no bench runs"; exit 1)
	@failed=0; runs=0; begin=$$(date +%s%N); \
	while read -r -u 3 name plusargs; do \
	  log=$(ASSERT_DIR)/$$name.log; runs=$$((runs + 1)); start=$$(date +%s%N); \
	  timeout $(ASSERT_TIMEOUT_S) $(call sim_bench_command,$(BENCH_TOP),$(addprefix -I,$(WFU_RTL_INCLUDES)) \
	    $(ASSERT_RTL) $(SIM_MODELS) $(BENCH_FILES) $(ASSERT_FILES) $$plusargs,$(BENCH_TIMESCALE)) > $$log 2>&1; \
	  status=$$?; seconds=$$(awk "BEGIN {printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9}"); \
	  reason=; \
	  for rule in $(ASSERT_RULES); do \
	    grep -q "^ASSERTION $$rule cycles" $$log || reason="no closing count of $$rule"; \
	  done; \
	  grep -q "^BENCH PASS" $$log || reason="no BENCH PASS"; \
	  test $$status = 0 || reason="exit status $$status"; \
	  line=$$(grep -m1 -o "BENCH FAIL.*" $$log) && reason="$$line"; \
	  line=$$(grep -m1 -o "ASSERTION FAIL.*" $$log) && reason="$$line"; \
	  if [ -n "$$reason" ]; then \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s): $$reason"; \
	  else echo "ok   $$name ($$seconds s)"; fi; \
	done 3< $(ASSERT_DIR)/runs.txt; \
	seconds=$$(awk "BEGIN {printf \"%.1f\", ($$(date +%s%N) - $$begin) / 1e9}"); \
	awk '/^ASSERTION [a-z_]+ cycles/ { rule = $$2; count[rule]++; cycles[rule] += $$4; hits[rule] += $$6 } \
	  END { for (rule in count) printf "%-14s %4d checkers %10d cycles %8d hits\n", rule, count[rule], cycles[rule], hits[rule] }' \
	  $(ASSERT_DIR)/*.log | LC_ALL=C sort | tee $(ASSERT_DIR)/counts.txt; \
	awk '$(CONTENTION_TABLE)' $$(awk -v dir=$(ASSERT_DIR) '{ print dir "/" $$1 ".log" }' $(ASSERT_DIR)/runs.txt) \
	  | tee $(ASSERT_DIR)/contention.txt; \
	awk '$(CONTENTION_SIDES)' $$(awk -v dir=$(ASSERT_DIR) '{ print dir "/" $$1 ".log" }' $(ASSERT_DIR)/runs.txt) \
	  | tee $(ASSERT_DIR)/contention_sides.txt; \
	for rule in $(ASSERT_RULES); do \
	  awk -v rule=$$rule '$$1 == rule && $$6 > 0 { found = 1 } END { exit !found }' $(ASSERT_DIR)/counts.txt \
	    || { echo "FAIL bench-assertions: the condition of $$rule never held"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS bench-assertions: $$runs runs in $$seconds s, no assertion failed"; \
	else echo "FAIL bench-assertions: $$failed failures over $$runs runs, see $(ASSERT_DIR)"; exit 1; fi

# Each fault of tests/faults, planted in a copy of the RTL, must fail the run with the rule given,
# reported from the scope given.
ASSERT_FAULT_DIR := $(SIMCHECKS_DIR)/assertions_faults
ASSERT_FAULTS    := commit_pick_out_of_range:pick_in_range:dut.u_commit. \
  boundary_enable_stuck:sram_enable:dut.g_boundary[ syndrome_enable_stuck:sram_enable:dut.g_syndrome[ \
  match_read_enable_lost:sram_enable:dut.g_match[ row_order_stuck:grant_order:dut.u_xbar. \
  matcher_sweep_early:matcher_empty:.u_matcher. boundary_order_stuck:boundary_wait:dut.u_boundary_xbar.

bench-assertions-selftest:
	@rm -rf $(ASSERT_FAULT_DIR); failed=0; \
	for fault in $(ASSERT_FAULTS); do \
	  IFS=: read -r name rule scope <<< "$$fault"; dir=$(ASSERT_FAULT_DIR)/$$name; mkdir -p $$dir; \
	  cp --parents $(WFU_RTL_FILES) $$dir/; \
	  if ! patch -s -p1 -d $$dir < tests/faults/$$name.patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL $$name: the patch does not apply, see $$dir/patch.log"; failed=$$((failed + 1)); continue; fi; \
	  if $(MAKE) --no-print-directory bench-assertions ASSERT_DIR=$$dir/run \
	      ASSERT_RTL="$(addprefix $$dir/,$(WFU_RTL_FILES))" > $$dir/run.log 2>&1; then \
	    echo "FAIL $$name passed"; failed=$$((failed + 1)); continue; fi; \
	  first=; line=; runs=0; \
	  for run in $$(cut -d' ' -f1 $$dir/run/runs.txt); do \
	    found=$$(grep -o "ASSERTION FAIL $$rule:.*" $$dir/run/$$run.log | grep -F -m1 "$$scope") || continue; \
	    runs=$$((runs + 1)); test -n "$$line" || { first=$$run; line=$$found; }; \
	  done; \
	  if [ -z "$$line" ]; then \
	    echo "FAIL $$name failed without ASSERTION FAIL $$rule in $$scope, see $$dir/run.log"; \
	    failed=$$((failed + 1)); continue; fi; \
	  echo "ok   $$name: $$runs of $$(wc -l < $$dir/run/runs.txt) runs, first $$first: $$line"; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS bench-assertions self-test"; \
	else echo "FAIL bench-assertions self-test: $$failed faults not found"; exit 1; fi

# The STIMULUS line of every bench run, from the logs of bench-assertions and of the sign-off's
# bench in Verilator (make bench or make signoff-function), must agree. Nothing is simulated here,
# so both must have run first, from the same sources.
SIGNOFF_BENCH_DIR ?= build/signoff/wfu_function/bench

bench-compare:
	$(PYTHON_EXE) scripts/bench_compare.py design.json $(ASSERT_DIR) $(SIGNOFF_BENCH_DIR)

# The same comparison must pass on copies of the logs, and fail on copies with one digest changed,
# with one run's log missing and with one line cut short.
COMPARE_SELFTEST_DIR := $(SIMCHECKS_DIR)/bench_compare_selftest

bench-compare-selftest:
	@rm -rf $(COMPARE_SELFTEST_DIR); failed=0; \
	for case in copy:PASS digest:'differ in digest' missing:'no log' cut:'field digest missing'; do \
	  name=$${case%%:*}; expected=$${case#*:}; dir=$(COMPARE_SELFTEST_DIR)/$$name; mkdir -p $$dir; \
	  cp $(ASSERT_DIR)/*.log $$dir/ || exit 1; log=$$(ls $$dir/*.log | head -1); \
	  case $$name in \
	    digest) awk '/^STIMULUS/ { d = substr($$NF, 8); i = index("0123456789abcdef", substr(d, 16, 1)); \
	      $$NF = "digest=" substr(d, 1, 15) substr("123456789abcdef0", i, 1) } { print }' $$log > $$log.new \
	      && mv $$log.new $$log ;; \
	    missing) rm $$log ;; \
	    cut) sed -i -E 's/^(STIMULUS .*) digest=.*/\1/' $$log ;; \
	  esac; \
	  $(PYTHON_EXE) scripts/bench_compare.py design.json $$dir $(SIGNOFF_BENCH_DIR) > $$dir/compare.log 2>&1; \
	  status=$$?; \
	  if [ $$name = copy ] && { [ $$status != 0 ] || ! grep -q '^PASS' $$dir/compare.log; }; then \
	    echo "FAIL copy: the unchanged logs do not compare, see $$dir/compare.log"; failed=$$((failed + 1)); \
	  elif [ $$name != copy ] && { [ $$status = 0 ] || ! grep -q "^FAIL.*$$expected" $$dir/compare.log; }; then \
	    echo "FAIL $$name: no failure with '$$expected', see $$dir/compare.log"; failed=$$((failed + 1)); \
	  else echo "ok   $$name ($$(basename $$log)): $$(grep -m1 -E "^(FAIL|PASS).*$$expected" $$dir/compare.log)"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS bench-compare self-test"; \
	else echo "FAIL bench-compare self-test: $$failed cases"; exit 1; fi

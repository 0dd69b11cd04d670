PROOF_DIR       := build/proof
PROOF_SBY       := tests/formal/wfu_matcher.sby
PROOF_THREADS   ?= 2
PROOF_TIMEOUT_S ?= 600
SBY             ?= sby

# every assertion of tests/formal/wfu_matcher_props.sv; a proof that lost one fails
PROOF_RULES := engine_idle engine_fetch engine_match engine_records matcher_start sweep_run sweep_start \
  matcher_idle broadcast_unmatched distance_unmatched matcher_empty

.PHONY: proof proof-selftest

# task $(1) on the RTL in folder $(2), run in folder $(3)
define proof_run
	@test -d $(2) || (echo "PROOF FAIL: no RTL in $(2)"; exit 1)
	rm -rf $(3) && mkdir -p $(dir $(3))
	WFU_PROOF_RTL=$(abspath $(2)) timeout $(PROOF_TIMEOUT_S) $(SBY) -j $(PROOF_THREADS) -f $(PROOF_SBY) -d $(3) $(1) \
	  > $(3).log 2>&1; echo $$? > $(3).rc
	@grep -E "summary: (Elapsed clock|engine_0|successful|  failed|counterexample)|DONE" $(3).log || tail -20 $(3).log
endef

proof:
	$(call proof_run,design,rtl,$(PROOF_DIR)/design)
	@dir=$(PROOF_DIR)/design; missing=; \
	for rule in $(PROOF_RULES); do \
	  grep -q "cell \$$check .*matcher_props\.$$rule\$$" $$dir/model/design.il 2>/dev/null || missing="$$missing $$rule"; \
	done; \
	test -z "$$missing" || { echo "PROOF FAIL: assertions missing from the model:$$missing"; exit 1; }; \
	test "$$(cut -d' ' -f1 $$dir/status 2>/dev/null)" = PASS && test "$$(cat $$dir.rc)" = 0 \
	  && grep -q "returned pass for basecase" $$dir.log && grep -q "returned pass for induction" $$dir.log \
	  && grep -q "successful proof by k-induction" $$dir.log \
	  && echo "PROOF PASS: $(words $(PROOF_RULES)) assertions proven by k-induction" \
	  || { echo "PROOF FAIL: status $$(cat $$dir/status 2>/dev/null || echo missing), see $$dir.log"; exit 1; }

# The same proof on a copy of the RTL with matcher_sweep_early planted must fail with a
# counterexample from reset, once in full and once with the final rule alone.
PROOF_FAULT     := matcher_sweep_early
PROOF_FAULT_DIR := $(PROOF_DIR)/$(PROOF_FAULT)

proof-selftest:
	rm -rf $(PROOF_FAULT_DIR) && mkdir -p $(PROOF_FAULT_DIR)/rtl
	cp rtl/*.sv $(PROOF_FAULT_DIR)/rtl/
	patch -s -p1 -d $(PROOF_FAULT_DIR) < tests/faults/$(PROOF_FAULT).patch
	@! diff -q rtl/wfu_matcher.sv $(PROOF_FAULT_DIR)/rtl/wfu_matcher.sv > /dev/null \
	  || (echo "PROOF SELFTEST FAIL: the fault changed nothing"; exit 1)
	$(call proof_run,fault,$(PROOF_FAULT_DIR)/rtl,$(PROOF_FAULT_DIR)/fault)
	$(call proof_run,fault_target,$(PROOF_FAULT_DIR)/rtl,$(PROOF_FAULT_DIR)/fault_target)
	@failed=0; \
	for task in fault fault_target; do \
	  dir=$(PROOF_FAULT_DIR)/$$task; \
	  if test "$$(cut -d' ' -f1 $$dir/status 2>/dev/null)" = FAIL && grep -q "returned FAIL for basecase" $$dir.log \
	      && grep -q "counterexample trace \[basecase\]" $$dir.log && test -s $$dir/engine_0/trace.vcd; then \
	    echo "ok   $$task: $$(grep -m1 -o 'failed assertion .*' $$dir.log)"; \
	  else echo "FAIL $$task: no counterexample from reset, see $$dir.log"; failed=1; fi; \
	done; \
	grep -q "failed assertion .*matcher_empty" $(PROOF_FAULT_DIR)/fault_target.log \
	  || { echo "FAIL fault_target: matcher_empty did not fail"; failed=1; }; \
	test $$failed = 0 && echo "PROOF SELFTEST PASS: the planted fault fails the proof" \
	  || { echo "PROOF SELFTEST FAIL"; exit 1; }

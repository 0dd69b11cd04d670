r15: mutants after the boundary contention cases
================================================

Run r15 is ``signoff run signoff/wfu.toml --only
lock,design,bench,coverage,mutants -j 6`` on commit aa22ed2, which adds the
boundary contention cases to ``worst`` and the rule ``boundary_wait`` to the
assertion run. The RTL and the mutant draw are those of release 1.1. All five
checks passed, the mutant check in 287 s.

=============================  ===================  ===================
Figure                         Before (r07)         r15
=============================  ===================  ===================
``bench_window_cycles``        285                  285
``bench_stall_cycles``         0                    0
Lines, branches covered        100%, 100%           100% of 1,109,
                                                    100% of 428
Mutants over all modules       29 of 30             29 of 30
Mutants in control logic       18 of 20             18 of 20
Contended boundary bank        398                  1,778
cycles (assertion run)
=============================  ===================  ===================

The same three mutants survive::

    survivor 30 (all): rtl/wfu_matcher.sv:84: '!broadcast_valid && !distance_valid' stuck at 1,
      in the logic of g_engine[2].u_engine.u_matcher.pipeline_empty
    survivor 105 (control): rtl/wfu_boundary_bank.sv:19: g_boundary[2].u_bank.enable_q stuck at 1
    survivor 107 (control): rtl/wfu_xbar.sv:70: u_xbar.g_bank[3].order_q[5] stuck at 0

The contention cases reach every pair of engines on the boundary banks and
the longest wait of three cycles, and the planted boundary grant-order fault
now fails the assertion run and the bench. They do not reach a port-level
difference for any survivor, because none of the three can make one that the
specification fixes. The matcher survivor was then shown equivalent by
``make proof`` (six seconds, induction closed at depth one, on commit
4ed3b88). The two others stay counted as survivors, each covered by a rule
of the assertion run, as the verification description's Mutants section
gives.

``make bench-assertions`` on the same commit passed all 12 runs with every
rule's condition reached, and ``make bench-assertions-selftest`` found all
seven planted faults. The sign-off's faults check passed with the two new
entries (3 of 3 items, 122 s).

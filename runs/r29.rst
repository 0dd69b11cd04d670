r29: release 1.4 from a clean checkout
======================================

Run r29 is ``make signoff SIGNOFF_CORES=12`` on a fresh clone of commit
e1deafe with an empty build folder, started at 15:10 UTC. It rebuilt the
base, the ECO revision, the speed grade and the compact derivative, wrote
the hand-off views of all four, ran the whole sign-off of the four levels,
the project's checks (``make -k project-checks``) and the release bars of
the four levels. ``SIGNOFF_CORES`` sets only the sign-off's ``-j``; the
layout stages keep their own fixed thread counts, so the layouts do not
depend on it. It took 3 h 21 min with a peak of 11.2 GB in one process, on an otherwise quiet
machine, and the command exited 0.

Sign-off
--------

Every whole sign-off and every release bar ended in SIGNOFF PASS: ``wfu``
and ``wfu_compact`` with 31 checks, ``wfu_eco`` and ``wfu_1g`` with 32
(frozen does not apply to ``wfu`` and ``wfu_compact``; antenna and levels
to none of the four). ``rebuilt`` passed 7 of 7 on each level, on the views
that run r27 rewrote, so the committed views equal those rebuilt from the
repository; the clone's working tree was clean after the run. ``faults``
passed 3 of 3 on each level, and ``record`` passed against runs r07, r08,
r13 and r24 (17, 18, 17 and 17 items). No bench figure moved, so nothing
was recorded again: the record's ``bench_window_cycles`` (285),
``bench_stall_cycles`` (0) and power figures passed as recorded. No layout
figure moved.

The eight DEF and netlist files have release 1.3's hashes (run r26),
file for file (``r29_release.txt``, which also holds the run's sign-off and
check lines).

Project checks
--------------

Every project check passed on all four builds, each self-test failing on
its bad input as it should:

* the floorplan checks of the ECO revision and the derivative, with the
  derivative's pin order and strap clearance; the speed grade's floorplan
  compared with the base's;
* equivalence of the base's, the ECO revision's, the speed grade's and the
  derivative's netlists with the RTL;
* clock tree, utilization and SLVT share of the four routed layouts, with
  the same figures as release 1.3;
* scan shift through all 17 chains on each routed netlist;
* the views' correlation on all four builds, 24 runs: groups within 0.85 ps
  tighter and 0.24 ps looser, spliced ideal-clock checks up to 16.27 ps
  tighter, the same figures as run r27; the spliced-check bound derived at
  18.42 ps, within 18.5 ps; the self-test failing on each rule's bad input;
* the clock-cell count: 0, 0, 1 and 37 clock inverters on data nets, each
  at its allowed count, and the self-test failing on the derivative held
  to none.

This is the first release run in which every project check passed and
``make signoff`` exited 0.

The CI command (``.ci/run``, empty HOME, bare environment) then passed on a
clean clone of commit d9f6169, which adds this record to e1deafe, in 18 min
35 s.

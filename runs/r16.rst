r16: release 1.2 from a clean checkout
======================================

Run r16 is ``make signoff`` on a fresh clone of commit 7c08b23 with an empty
build folder. It rebuilt the base, the ECO revision and the speed grade,
wrote the hand-off views of both modes at three corners for each, ran the
whole sign-off of ``wfu``, ``wfu_eco`` and ``wfu_1g``, the project's checks
of the three routed layouts (``make project-checks`` as of that commit, so
without the views' correlation) and the release bars of the three levels, in
2 h 26 min with a peak of 11.5 GB in one process (``/usr/bin/time -v``), on
8 cores while other work shared the machine.

=====================  ==================  ==================  ==================
Run                    ``wfu``             ``wfu_eco``         ``wfu_1g``
=====================  ==================  ==================  ==================
whole sign-off         SIGNOFF PASS, 31    SIGNOFF PASS, 32    SIGNOFF PASS, 32
``--release``          SIGNOFF PASS, 31    SIGNOFF PASS, 32    SIGNOFF PASS, 32
not applicable         frozen, antenna,    antenna, levels     antenna, levels
                       levels
project checks         pass                pass                pass
=====================  ==================  ==================  ==================

Each level passes one check more than in run r14, because ``rebuilt`` now
compares the committed LEF and six timing views of the level with those just
built (7 of 7 items). The faults check planted three faults in each level
(the commit-pick fault for the bench, the boundary and row crossbar order
faults for the assertion run) and each was caught, in 98 to 140 s. The
record check passed on every level, so the figures are those of runs r07,
r08 and r13.

The layouts are release 1.1's, file for file: the DEF and routed netlists of
the three builds have the hashes of the release 1.1 build of run r14. The
committed views equal those of this run. The merged GDS files differ only
in the date fields that the merge writes.

Run r17 then ran ``make views-correlation views-correlation-selftest`` of
commit e3a84ad on the views of this run: every port group of the 18 runs
agreed within the tolerance, and the self-test failed the swapped view as
required. Its figures are in the integration notes, section Correlation of
the views.

The output is excerpted in ``r16_release.txt``, and run r17's table in
``r17_correlation.txt``.

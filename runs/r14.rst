r14: release 1.1 from a clean checkout
======================================

Run r14 is ``make signoff`` on a fresh clone of commit 0f71bcd with an empty
build folder. It rebuilt the base, the ECO revision and the speed grade from
the repository, ran the whole sign-off of ``wfu``, ``wfu_eco`` and
``wfu_1g``, the project's checks of the three routed layouts
(``make project-checks``), and the release bars of the three levels, in
2 h 20 min with a peak of 10.9 GB in one process (``/usr/bin/time -v``), on
8 cores while other work shared the machine.

=====================  ==================  ==================  ==================
Run                    ``wfu``             ``wfu_eco``         ``wfu_1g``
=====================  ==================  ==================  ==================
whole sign-off         SIGNOFF PASS, 30    SIGNOFF PASS, 31    SIGNOFF PASS, 31
``--release``          SIGNOFF PASS, 30    SIGNOFF PASS, 31    SIGNOFF PASS, 31
not applicable         frozen, antenna,    antenna, rebuilt,   antenna, rebuilt,
                       rebuilt, levels     levels              levels
project checks         pass                pass                pass
=====================  ==================  ==================  ==================

The record check passed for all three levels, so their figures are within
its bounds of runs r07 (base), r08 (ECO) and r13 (speed grade). The layouts
are the same as before, file for file: the base's and the ECO revision's DEF
and routed netlists and the base's synthesized netlist have the hashes of
the build of commit d58382c, which release 1.0 is, and the speed grade's DEF
and netlist those of run r13. The merged GDS files differ from earlier
builds only in the date fields that the merge writes.

The output is excerpted in ``r14_release.txt``.

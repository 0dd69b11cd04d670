r09: release 1.0, make signoff from a clean checkout
====================================================

``make signoff`` ran on a fresh clone of commit 4e1d23a with its build
folder linked to a new, empty folder, with the flow at 8 threads and each
sign-off run at 8 cores. It synthesized the frozen RTL, laid out the base to
GDS, built the ECO revision on it, ran the whole sign-off of ``wfu`` and
``wfu_eco``, the project's checks of both routed revisions, and then the
release bars of both levels.

.. code-block:: text

   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wfu_eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff run signoff/wfu.toml --release -j 8 --out build/signoff/wfu_release
   SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/wfu_eco.toml --release -j 8 --out build/signoff/wfu_eco_release
   SIGNOFF PASS wfu_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in all four runs (17 figures for ``wfu``, 18 for
``wfu_eco``), so the clean rebuild repeated the layouts of runs r07 and r08
within its bounds. In fact every recorded figure is equal: setup +58.5 ps,
hold +7.6 ps, 51,849 cells after synthesis, power 73.49 mW, 52 ECO cells
added and 118 nets routed again. The bench fault was caught in each run, and
the lock check passed against the locked limits.

The project's checks passed on both revisions: the clock check (slow 227.1
to 256.4 ps, skew 29.3 ps; fast 129.7 to 156.9 ps, skew 27.3 ps), the
utilization and SLVT checks, the scan shift through all 17 chains of each
routed netlist, the routed checks' self-test, both equivalence proofs, the
ECO pin and routing-layer checks and their failures on bad inputs.

=========================  ===========================
Figure                     Value
=========================  ===========================
elapsed time               1 h 28 min 53 s
peak memory                11.1 GB (the largest single
                           process, from ``/usr/bin/time``)
sign-off runs              17.5 to 20 min each, four in
                           turn, 74 min in all
layout and checks          the remaining 15 min
exit status                0
=========================  ===========================

The hand-off views of both revisions were built by ``make views`` in
56 s on the same layouts in the working build folder, not in this run. The
excerpt is in ``r09_release.txt``.

r10 and r11: the speed grade at 1.000 ns, attempt 1
===================================================

Run r11's layout is not the speed grade's: its pin placer chose its own pin
places, and 287 of the 337 pins differ from the base revision's pin map,
which the speed grade keeps. Run r12 mends that, and run r13 is the layout
that is signed off. The figures below stand as a record of the attempt.

Run r10 timed the routed base database (the layout of release 1.0, rebuilt
from commit d58382c) against the speed grade's constraints at 1.000 ns on the
flow's own extraction (``make wfu_1g-probe-base``). Run r11 is the speed
grade's first attempt: synthesis at 1.000 ns and the base flow's settings
and scripts unchanged, with the speed grade's constraints (commit 2426f4c,
``make wfu_1g-final``), then the whole sign-off of ``wfu_1g``. The layout took
2.5 minutes from the RTL to the GDS on 8 threads.

Before and after
----------------

Setup at the slow corner and hold at the fast corner on the flow's
extraction (``make wfu_1g-probe``), which reads about 16 ps below the
sign-off's:

=======================  ===================  ===================
Figure                   Base at 1.000 ns     Attempt 1
                         (r10)                (r11)
=======================  ===================  ===================
Cells after synthesis    51,849               52,736
LVT, SLVT after          3,156, 1,510         4,411, 2,809
routing                  (5.3%, 2.5%)         (7.1%, 4.5%)
Setup WNS, slow          -68.9 ps             +48.4 ps
Failing endpoints, TNS   55, -837.8 ps        0
Endpoints within 60 ps                        15 (3 matcher,
                                              12 ingest ``skid``)
Hold WNS, fast           +7.5 ps              +9.5 ps
=======================  ===================  ===================

The worst path before (engine 2's nearest-lane search):

.. code-block:: text

   slack -68.9  g_engine[2].u_engine.u_matcher.lane_far[23] -> nearest_partner[0]
   launch clock 247.8, clock-to-QN 125.8 (SDFHx1 RVT), 21 cells, a chain of six
   OA331x1/AO331x1 (LVT and RVT) at the end, arrival 1259.2, required 1190.4

and after (engine 3's, the worst path of the speed grade):

.. code-block:: text

   slack +48.4  g_engine[3].u_engine.u_matcher.lane_distance[87] -> nearest_partner[0]
   launch clock 257.5, clock-to-QN 124.5 (SDFHx1 RVT), 23 cells, a chain of five
   OA331x1 LVT at the end, arrival 1137.5, required 1185.9

The synthesis at 1.000 ns did not rebuild the lowest-index pick as a tree,
as the plan expected: it stays a chain, shorter (five gates) and in LVT, and
its gates take 39 to 42 ps against 44 to 71 ps in the base. The commit
pick, the scheduler's adder and the extract and defect-list paths left the
list of the 60 worst endpoints. The matched-flag update, 33 of the 55
failing endpoints before, has no endpoint within 60 ps after. The synthesis
gave 903 cells more and twice the LVT cells (5,750 against 2,646); the
repair after the tree swapped 5,660 cells' Vt (6,618 in the base) and
inserted 1,728 hold buffers (1,578), and the repair after global routing 969
(1,057). Global routing had no overflow, with setup at +44.0 ps and hold at
+10.1 ps at the fast corner, and the routed repair stage found nothing to
repair (+48.4, +9.4 ps).

Sign-off
--------

The whole sign-off of ``wfu_1g`` passed every check but ``record``, which
fails on a level without a row in ``runs/signoff.csv``; run r12 repeated it
with ``--record``. Its figures:

=================================  ==================  ==================
Figure                             Base (r07, r09)     Speed grade (r11)
=================================  ==================  ==================
Core period                        1.111 ns            1.000 ns
Setup, slow corner                 +58.5 ps            +53.0 ps
Hold, fast corner                  +7.6 ps             +9.0 ps
Clock latency, skew (registers)    227.5 ps, 30.7 ps   236.8 ps, 31.8 ps
Port register skew                 18.9 ps             22.0 ps
Clock slew, typical corner         26.4 ps            32.1 ps
Power, workload, typical corner    73.5 mW             78.5 mW
Leakage in it                                          2.13 mW
IR drop                            1.02%               1.10%
Placed cells, cell area            60,082, 8,855 um2   62,102, 9,004 um2
Utilization                        54.7%               55.5%
Wire length                        450,736 um          447,611 um
Mutants (all, control)             29/30, 18/20        29/30, 18/20
=================================  ==================  ==================

The power rises less than the clock (7% against 11%) because 69.1 mW of
it is the SRAMs' fixed estimate from the specification. The project's checks
on the layout: ``make wfu_1g-clock-check`` passed at both corners with the
16 SRAM clock pins counted (slow 237.2 to 270.1 ps, skew 32.9 ps; fast 137.7
to 163.7 ps, skew 26.0 ps), utilization 55.0%, SLVT 4.5% (2,809 of 62,102),
the scan shift through all 17 chains of the routed netlist, and the routed
netlist's equivalence with the RTL, with the base job's settings, in 14 s.

The timing result holds: attempt 1 met the period with +53.0 ps at
sign-off, so attempts 2 and 3 of the plan were not run. The pin map does
not: the sign-off configuration then had no ``[frozen]`` table against the
base, and nothing in the run compared the pins. The configuration now keeps
the base's ports, pins, pin order and outline, and ``make wfu_1g-checks``
compares the outline, macros, grid and pins with the base's
(``scripts/compare_floorplan.py``).

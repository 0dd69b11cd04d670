r13: the speed grade signed off at 1.000 ns
===========================================

Run r13 is the speed grade ``wfu_1g`` as built by ``make wfu_1g-final`` at
commit 28a5aa8: synthesis at 1.000 ns, the base's scripts and settings, the
base revision's pin map put in place ahead of the pin placer, and the
crossbar band reaching 8 um further down (run r12). The whole sign-off ran
with ``--record`` in 21 minutes on 8 cores and passed with 30 checks
(antenna, rebuilt, levels and record do not apply; record wrote the level's
first row). Its ``[frozen]`` table against the base's routed layout found 0
changes in the ports, pins, pin order and outline.

=================================  ==================  ==================
Figure                             Base (r07, r09)     Speed grade (r13)
=================================  ==================  ==================
Core period                        1.111 ns            1.000 ns
Setup, slow corner                 +58.5 ps            +27.1 ps
                                                       (``u_commit``,
                                                       ``state_q`` to
                                                       ``last_q``)
Hold, fast corner                  +7.6 ps             +9.2 ps (a shift
                                                       path into an SI pin)
Worst output path at its budget    +223.9 ps           +191.5 ps
Clock latency, skew (registers)    227.5 ps, 30.7 ps   239.3 ps, 34.4 ps
Port register skew                 18.9 ps             19.9 ps (limit 50)
Clock slew, typical corner         26.4 ps             32.9 ps
Power, workload, typical corner    73.5 mW             78.5 mW
Leakage in it                                          2.12 mW
IR drop, VDD and VSS               1.02%, 0.92%        1.10%, 0.99%
Cells after synthesis              51,849              52,736
Placed cells, cell area            60,082, 8,855 um2   60,845, 8,933 um2
Utilization (``utilization-check``) 54.7%              54.9%
Wire length                        450,736 um          446,307 um
Mutants (all, control)             29/30, 18/20        29/30, 18/20
=================================  ==================  ==================

On the flow's own extraction (``make wfu_1g-probe``) the worst setup path is
the commit pick at +17.7 ps, a chain of seven OA331 and OA332 RVT gates and
four AO331; the matcher's nearest-lane search follows at +19.6 ps
(engine 3), the matched-flag update at +39.0 ps and the ingest inputs at
+49.4 ps at 550 ps outside. 92 endpoints lie within 60 ps. Hold at the
fast corner is +9.5 ps at its worst, on shift paths into SI pins, and
``scan_in[16]`` has +11.6 ps. The repair after the tree changed the Vt of
10,299 cells (the base 6,618), added 821 buffers and 1,601 hold buffers; the
routed layout has 2,303 SLVT cells (3.8%), 4,770 LVT and 53,772 RVT.

The project's checks of the layout (``make wfu_1g-checks``) passed:

.. code-block:: text

   pass outline as in the base
   pass macros (16) as in the base
   pass grid as in the base
   pass pins (337) as in the base
   PASS the floorplan comparison fails on the eco revision's pins
   corner slow: 10616 sinks (16 macro), insertion 237.5 to 270.6 ps, mean 251.4, skew 33.1 ps
   corner fast: 10616 sinks (16 macro), insertion 136.7 to 159.8 ps, mean 147.6, skew 23.2 ps
   60845 cells 8933 um2, macros 15449 um2, core 266.65 x 166.59 um: utilization 54.9%
   SLVT    2303   3.8%
   SCAN PASS: 17 chains, 1388 cycles a pass at 10.0 ns
   equivalence: proved equal (exit 0), the RTL's x as don't-care, 16 macros compared at their pins

The equivalence job is the base's (its job file in ``tools/``, the same
don't-care for the RTL's x, ``scan_en`` held at 0), on the routed netlist.
``make views-1g`` built the speed grade's views in 37 s on the same layout.
The sign-off output is excerpted in ``r13_signoff.txt``.

r08: ECO revision, correction stream on the south edge
======================================================

The ECO revision was built by ``make eco-revision`` (commit 62660b1) on the
routed base database, the layout of commit edb9c4f, and signed off as
``wfu_eco`` with ``--record`` in 23 minutes, side by side with run r07.

The script moved the 66 correction pins from the east edge to the east half
of the south edge in bit order, on M5. Eight of them moved east by 0.4 to
0.5 um to clear the grid's M5 straps, and ``cor_ready`` moved west for the
same reason, one track inside the corner clearance. An earlier try put it at 267.04 um, past the clearance,
and the ECO pin check failed on it (``cor_ready is not on the east half of
the south edge, clear of the corner``).

.. code-block:: text

   pins
   port                         old                new
   cor_data[0]   (270.978,  71.532) (135.516,   0.042)
   cor_data[63]  (270.978,  66.924) (262.956,   0.042)
   cor_valid     (270.978,  66.348) (265.020,   0.042)
   cor_ready     (270.978,  66.444) (266.796,   0.042)

The repeater estimate gained at least 10 ps on 52 of the 64 data bits, each
of which got one BUFx4f in the corridor. ``cor_data[52]`` to ``[63]`` and
``cor_valid``, whose pins lie within about 86 um of their port buffers, got
none. The first try of the script used the tool's buffer insertion, which
legalized its new cell and moved six decaps by two sites. The repeaters are
now made and wired in the database and placed on sites freed of decaps and
fillers, so that no other cell moves.

=============================  ================  ==================
Figure                         Base (r07)        ECO (r08)
=============================  ================  ==================
Correction pins                east edge, M4     south edge, M5
Output budget, correction      444 ps (40%)      555 ps (50%)
Worst output path, slow        +223.9 ps         +123.0 ps
                               (``ing_ready``)   (``cor_valid``)
Setup, slow corner             +58.5 ps          +58.5 ps
Hold, fast corner              +7.6 ps           +7.6 ps
Clock latency, skew            227.5 ps, 30.7    227.5 ps, 30.7
Port register skew             18.9 ps           18.9 ps
Clock slew, typical corner     26.4 ps           26.4 ps
Cells added, resized, moved                      52, 0, 0
Nets routed again                                118
Power, typical corner          73.5 mW           73.5 mW
IR drop VDD, VSS               1.02%, 0.92%      1.02%, 0.92%
Wire length                    450,736 um        459,156 um
=============================  ================  ==================

.. code-block:: text

   frozen    ports                        0 changes
   frozen    clock_tree                   0 changes
   goals     eco_cells_changed            52 (at most 2000)
   goals     cells_moved                  0 (at most 600)
   slack     output_setup/func/SS         0.12296 ns (at least 0), u_core_reset_sync.reset$_DFF_P_/QN to cor_valid
   SIGNOFF PASS wfu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off counts no decap or filler cell: the script removed 85 of them
under the repeaters and placed 379 fillers in the freed sites, and the
sign-off reports 52 cells added and none removed. The clock network (528
cells, 530 nets, their places, sinks and wires) is the same before and
after, and the routed clock check on the ECO layout gives the base's figures
(slow 227.1 to 256.4 ps, skew 29.3 ps; fast 129.7 to 156.9 ps, skew
27.3 ps). The project's checks of the ECO layout passed: the pin check with
its failure on the base pins, the routing-layer check with its failure on a
wire moved to M8, utilization 54.7%, SLVT 2.5%, the scan shift through all
17 chains of the ECO netlist, and the equivalence proof of the ECO netlist
against the RTL with the base job's settings.

This run had no sign-off fault listed, because the bench fault joined the
ECO configuration after it started. The change report is excerpted in
``r08_eco_change.txt`` and the sign-off output in ``r08_signoff.txt``.

Integration notes
=================

The WFU sits between the readout aggregator, which feeds its west edge, and
the Pauli-frame unit, which takes the correction stream. The QEC controller
carries eight WFUs, one per stabilizer basis and patch group. Each WFU shares
``core_clk`` synchronously with the aggregator and the Pauli-frame unit, and
its AHB-Lite slave hangs on the controller's fabric bus.

Pins and edges
--------------

==================  ===============================  ==================================
Interface           Base revision                    ECO revision
==================  ===============================  ==================================
ingest              west edge, middle                unchanged
correction stream   east edge                        east half of the south edge
AHB-Lite, ``irq``   north edge, east part            unchanged
clocks, resets      north edge, ``core_clk`` in      unchanged
                    the middle
scan                north edge                       unchanged
supplies            M9 block pins (VDD, VSS)         unchanged
==================  ===============================  ==================================

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's grid,
so a parent can route over the block on M8 and M9 only where it keeps clear
of the straps.

Timing at the boundary
----------------------

The block's port delays count from the mean arrival of its own clock tree at
the port registers. A parent that shares ``core_clk`` balances its own tree
to the block's insertion delay (at most 350 ps, target 300 ps) and reads the
block's Liberty view for the remaining budget.

================  ==========================================================
Interface         What the neighbour must meet
================  ==========================================================
ingest            inputs valid 611 ps after the clock edge at the latest
                  (the ECO budget, met by both revisions); ``ing_ready``
                  arrives 444 ps before the next edge
correction        ``cor_valid`` and ``cor_data`` arrive 444 ps (base) or
                  555 ps (ECO) before the edge; ``cor_ready`` must arrive
                  500 ps before the edge
AHB-Lite          1,000 ps each way in the 2.0 ns fabric period
================  ==========================================================

Resets
------

``core_rst_n`` may be asserted and released at any time, and must stay low
for at least 16 ``core_clk`` cycles. The block synchronizes both edges, so
``ing_ready`` and ``cor_valid`` change only at ``core_clk`` edges. The
Pauli-frame unit must discard records of a window whose end record never
came, which happens only when a core reset cuts a window.

``fab_rst_n`` is the bus's HRESETn and must be released synchronously to
``fab_clk``. A fabric reset alone leaves decoding running with the
configuration it had.

After a core reset, software writes ``CTRL`` again if it differs from the
reset value.

Correction stream receiver
--------------------------

The receiver may hold ``cor_ready`` low for any time, and may wait for
``cor_valid`` before it raises ``cor_ready``. While ``cor_ready`` stays low,
reserved record space runs out, dispatch stops, the syndrome history fills
and ``ing_ready`` falls. Nothing is dropped.

Power
-----

The block is fed through its M9 block pins. The grid is sized for about
80 mW at the typical corner, of which the 16 SRAMs draw about 60 mW with the
specification's macro powers added. A parent's own drop adds to the block's,
so the 3% drop limit is shared between the levels.

Hand-off views
--------------

``make views`` builds the hand-off views of the routed block from the
repository into ``build/wfu/views/``. They are never committed.

=====================  ======================================================
View                   Contents
=====================  ======================================================
``wfu.gds``            the merged layout
``wfu.lef``            abstract: outline, pins, obstructions on the layers
                       that the block occupies
``wfu.v``              routed netlist
``wfu.spef``           parasitics extracted from the routed layout
``wfu.sdc``            the functional constraints without the driving cell
``wfu_slow.lib``,      timing views at the slow (SS), typical (TT) and fast
``wfu_typical.lib``,   (FF) corners, with the SRAMs' typical-only views in
``wfu_fast.lib``       each, so arcs through an SRAM are estimates
=====================  ======================================================

Each timing view is written in a session that has only its own corner
loaded, because with several corners the fast view takes the slow
clock-to-output and hides hold misses at the parent. The constraints that
the views are written from leave out ``set_driving_cell``, which a timing
model would otherwise count into every input arc. The views leave out path
exceptions given with ``-to`` (the maximum delays and hold false paths
between the two clocks and from ``fab_rst_n``), so they can be tighter than
the block is. On the layout of run r06, ``cor_valid`` leaves 389, 279 and 217 ps after
``core_clk`` at the slow, typical and fast corners.
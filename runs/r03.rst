r03: first whole sign-off of the routed block
=============================================

The netlist of commit 0d8756f (51,849 cells, four engines) was taken through the clock tree,
global and detailed routing, decaps, fill and GDS in one pass, and the whole sign-off ran on it
(29 minutes).

Routing met timing at every corner without the ECO stage:

.. code-block:: text

   stage    setup_slow  hold_slow  hold_fast
   routed         58.7       25.8        9.4
   overflowing gcell edges 0

Sign-off passed placement, size, design, grid, coverage, bench, macros, parasitics,
electrical, slack, corners, LVS, routing, exceptions, constrained, sdc, DRC, mutants and goals
(setup +66 ps, hold +10 ps). It failed these:

.. code-block:: text

   FAIL  gatesim      fails from seed1, seed2, seed3, ones: BENCH FAIL: ... reserved type 2
   FAIL  equiv        6 of 1584 macro inputs differ: g_syndrome[4].u_bank.u_ram/clk, ...
   FAIL  clocks       slew/func/TT: 81.304 ps (at most 60); 37 of 10651 pins over
   FAIL  crossings    stage 1 of 2 (u_control.u_core_fab_reset_sync.stage1) ... feeds scan_out[15]
   FAIL  structure    38 unread inputs not listed: ahb_htrans[0], ahb_hwdata[16], ...
   ERROR power, ir    the workload test=workload fails on the final netlist

Diagnosis. The clock-tree step moves the 16 SRAM clock pins off the tree builder's macro tree
onto a register leaf near each pin. It searched every leaf under ``core_clk``, including those
behind the engines' clock gates, and hung six SRAMs there, so those banks stop whenever an engine
is idle. That is the gate-simulation failure, the equivalence difference on the six clock pins,
and the slew on the gated leaves that now carry a 25 fF SRAM pin. The scan stitch recognised a
synchronizer only by a first stage fed from a flop of the other clock, so the fabric reset's
core-side synchronizer, fed by a port, ended chain 15. The crossing entry for ``fab_rst_n`` also
named its fabric-side loads, which are synchronous to ``fab_clk``.

Fix. The SRAM clock joins only an ungated leaf, the one whose nearest sink lies closest to the
pin. The scan stitch also follows every ``*_sync.stage1`` by its second stage. The crossing entry
names its one destination, and the unread inputs are listed with reasons. The next run checks all
of these; until then they stand in the pending list.

Design review
=============

The plan's review findings are listed below with the failing case, its
severity, the fix and the test or run that covers it. Bench runs are named by
their ``+test`` argument (see :doc:`verification`).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``cor_ready`` registered at the pin: a record taken at two edges in a
       row is sent twice. A registered AHB-Lite address phase cannot answer
       IDLE with zero wait.
     - serious
     - ``cor_ready`` drives the output registers' load enable, with one
       holding register. Address-phase controls feed the response registers.
     - ``cor_random``, ``ahb``; ECO timing of ``cor_ready``
   * - R2
     - A lone defect early in a new stream is matched to the open left time
       edge and exported to a sink window that never exists.
     - serious
     - Source 0 has a closed left time edge and makes no left exports.
     - ``streams`` (defects in rounds 0 to 7)
   * - R3
     - No end of stream: the last rounds are never committed and their
       segments stay held.
     - serious
     - ``ing_last`` ends a stream. A closing window commits through the last
       round and frees the patch.
     - ``streams`` (30, 44, 45, 89, 100, 134 rounds, back to back),
       ``core_reset``
   * - R4
     - Records of one sweep have no order, and two sweeps order edges unlike
       sorted greedy matching.
     - serious
     - Records within a window are in free order, each window ends with an
       end record, the bench compares windows as sets.
     - scoreboard in every run; ``streams`` (the directed shape)
   * - R5
     - Toggle handshakes across a one-sided reset load defaults or lose a
       write.
     - serious
     - Four-phase handshakes reset by both resets, receiver acts on a rising
       request, configuration kept through a fabric reset, core accesses
       answer ERROR while the core is in reset.
     - ``core_reset``, ``fab_reset``
   * - R6
     - Ports accept a transfer in the cycle the logic behind them enters
       reset.
     - serious
     - ``ing_ready`` and ``cor_valid`` are gated by the registered core
       reset. ``fab_rst_n`` resets the slave directly as HRESETn.
     - ``core_reset``, ``fab_reset`` (first-cycle accesses)
   * - R7
     - Gated engines never see reset and start with random state.
     - serious
     - Clock gate enables are forced on during reset. The minimum reset
       length is specified.
     - four-state reset simulation; sign-off gate simulation; ``core_reset``
   * - R8
     - Single-port banks without arbitration; export overflow; matching
       banks filled by windows that can never commit.
     - serious
     - Boundary banks by patch with fixed slots, per-patch dispatch order,
       a 33-row window slot reserved at dispatch, engine writes over commit
       reads.
     - ``cor_hold``
   * - R9
     - Bank row flush with the north edge starves the SRAM clock leaves,
       hold buffers and taps.
     - serious
     - Bank row inset 8 um, channels of at least 15 um with taps, thin
       halos, SRAM clocks on the register tree through sized buffers of
       their own beside the pins.
     - sign-off clocks (slew), slack (SRAM hold) and grid in run r06, and
       the routed clock check over the SRAM clock pins
   * - R10
     - The grid sized for the stated macro powers alone reads about 3.2%
       drop under the banks.
     - serious
     - Grid sized for about 80 mW in total, M5 straps across the macro
       supply stripes.
     - sign-off ``ir`` check
   * - R11
     - With ``scan_en`` held high in the flow, engine registers look
       unclocked and their chain hops get no hold repair.
     - serious
     - The flow's constraints leave ``scan_en`` free. Sign-off's ``shift``
       mode holds it high.
     - sign-off hold slack in ``shift`` at the fast corner

Less serious findings
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Failing case
     - Fix
     - Covered by
   * - Fetch budget too small under four-way contention
     - Budget restated, about 980 of 1,200 cycles at worst
     - ``worst``
   * - Engines placed under the banks they read most, with no basis
     - Every engine reads every bank, cycle 4 spans the row
     - placement timing
   * - Matching banks could not face one way in a 2x2 block
     - Floorplan revised to stacked mirrored pairs
     - floorplan check
   * - Hold buffers at 1,568 SRAM inputs missing from the estimate
     - Counted, shared clock leaves reduce them
     - cell count after repair
   * - A strict compare keeps the boundary edge on a tie
     - A defect edge replaces the boundary edge on equal distance
     - scoreboard against the sorted-edge model
   * - A tie between spatial and time boundary distance is open
     - The time edge is taken. Such a match is always dropped, so no record
       depends on it
     - model and bench
   * - Bits 127:112 unmasked, patch tags 8 to 15 address the other half
     - Bits masked, tags rejected before any address is formed
     - ``tags``
   * - The round tag wraps at 256, not at a multiple of 240
     - Addresses come from the internal count
     - ``tags``
   * - Out-of-sequence rounds have no policy
     - Stored in arrival order, counted, interrupt
     - ``tags``
   * - Seed time and crossing point undefined
     - Fixed in the specification for model and RTL alike
     - ``streams``
   * - A sink could overflow on 64 seeds
     - A source makes at most 16 exports, so a sink has at most 32 seeds;
       any defect beyond them is an overflow
     - ``overflow``
   * - A core reset cuts a window's records
     - The window gets no end record and is discarded by the receiver
     - ``core_reset``
   * - Reset in front of a synchronizer's first stage fails the crossing
       check
     - Synchronizer stages have no reset
     - sign-off ``crossings``
   * - The fakeram model gives X after an edge with chip enable low
     - Registers after an SRAM load only after a read. The project's own
       models in ``sim/`` are used
     - four-state simulation
   * - The scan swap adds area after the outline was sized
     - The outline is sized from the area after the swap
     - floorplan check
   * - Insertion near the limit with the clock gate level and the root over
       a bank
     - SLVT clock buffers allowed within the Vt share
     - insertion and skew check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 10 20

   * - Case
     - Failing case
     - Fix
     - Status
     - Covered by
   * - 1
     - A crossing edge's record and the sink's record from the seed both
       end at the commit-side defect, so the correction cancels.
     - The crossing record ends at the crossing point, on the last commit
       round, at the commit-side defect's ``x`` and ``y``. The sink starts
       from a seed at the same point.
     - fixed
     - ``streams``, crossing edges on both sides of every commit region and
       the directed crossings
   * - 2
     - A stream that ends soon after a complete source window leaves a
       closing window of up to 59 rounds with no seeds.
     - The closing window loads the last source window's right exports at
       ``t = 0`` and reads up to 59 rounds (``t`` up to 59).
     - fixed
     - ``streams``, closing windows of 15 to 59 rounds with seeds (streams of
       89, 100 and 134 rounds)
   * - 3
     - ``cor_valid`` cannot rise until ``cor_ready`` is high, and a receiver
       that waits for ``cor_valid`` deadlocks.
     - An empty output register loads whatever ``cor_ready`` is.
     - fixed
     - ``cor_hold``, a record offered while ``cor_ready`` stays low and a
       receiver that waits for ``cor_valid``
   * - 4
     - An asynchronously asserted reset changes ``cor_valid`` and
       ``ing_ready`` inside a receiver's setup window.
     - The core reset is synchronized on assertion and release, and the
       port gating uses the registered reset.
     - fixed
     - ``core_reset``, resets asserted inside a core cycle, with the port
       assertion that ``ing_ready`` and ``cor_valid`` move only at
       ``core_clk`` edges; sign-off ``crossings`` on ``core_rst_n``
   * - 5
     - Seed order is undefined and decides ties.
     - Seeds are loaded in the order they were written, which is ascending
       list index of the commit-side defect, source ``k`` first.
     - fixed
     - ``streams``, two seeds at equal distance from one defect in a sink and
       in a closing window
   * - 6
     - A read right behind a write to the same register returns the old
       value.
     - The read returns the written value.
     - fixed
     - ``ahb``, a read right behind a write to ``IRQ_ENABLE`` and to
       ``CTRL``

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

ECO plan review
---------------

The ECO section of the plan was reviewed against the requirements and the
repeater reference before the script was run on the full block. Cases E1 to
E5 are the hazards that the review had to cover in any case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 10 20

   * - Case
     - Failing case
     - Fix
     - Status
     - Covered by
   * - E1
     - A legalization step after the edits moves clock buffers, clock
       gates, SRAM clock buffers or flops. 28 flops of engine 1 sit inside
       the corridor.
     - No placement, legalization or repair step runs on existing cells.
       Repeaters go onto free sites, and the script stops if any cell other
       than a decap or filler moved, was resized or removed, or if the
       clocked cell count changed.
     - fixed
     - ECO change report (cells moved 0); sign-off ``frozen`` keeps
       ``clock_tree`` and ``logic``
   * - E2
     - The sign-off's ``frozen`` figures may count the decaps and fillers
       that the ECO removes and puts back, which a global refill would
       multiply.
     - Only the decaps and fillers under each repeater are removed, by name,
       and only the freed sites are filled again, under their own prefix.
       The run fails if a new filler lies outside them. The sign-off counts
       no fill cell: 52 cells added and 0 removed, against 85 fill cells
       removed and 379 added by the script's own count.
     - fixed
     - ECO change report; sign-off figures ``cells_added`` and
       ``cells_removed``
   * - E3
     - ``cor_ready`` enters on the south edge and runs about 95 um to the
       output registers' load enables, against 578 ps.
     - Timed with the rest. A repeater would gain nothing, so none is
       added; it keeps the base's hold buffer and input buffer.
     - fixed
     - ECO change report, ``correction_in`` slack at both corners; sign-off
       ``slack``
   * - E4
     - An incremental detailed route stops on a pin without an access point
       on a net that was not touched (DRT-1231), or a plain global route
       re-guides every net.
     - Global routing runs as an incremental session around the edits, and
       the detailed router loads every sound wire. A stop would end the
       run, with the net named, for its wires to be destroyed and counted.
     - not met in the runs
     - ``make eco-revision`` log; sign-off ``nets_rerouted`` (118: the
       66 moved nets and the 52 new ones)
   * - E5
     - The moved pins lose the bit order, land on the boundary banks' pins
       or on a supply shape, or sit under a core-grid M5 strap (five pins
       at the plain 2.02 um pitch).
     - Pins in bit order on M5 tracks, each moved by whole tracks until it
       is 0.2 um clear of a strap that reaches the south edge. The script
       stops on a pin that overlaps a supply shape.
     - fixed
     - ``make eco-pin-check`` (bit order and edge), which fails on the
       base's pins (``make eco-pin-check-selftest``)
   * - E6
     - Repeaters were to take filler-only sites, but decaps cover 99.7% of
       the corridor's free sites and the longest filler run is 3 sites,
       against 8 for a BUFx4f.
     - Decaps are removed under each repeater as well. The gap is filled
       with fillers, not decaps, whose M1 could meet routed wires.
     - fixed
     - ECO change report (85 decap and filler cells removed)
   * - E7
     - The router may move clock wires in the corridor, where five clock
       leaf nets run, and change latency and skew.
     - The script compares every clock net's wire length and segment count
       before and after and stops on a difference.
     - fixed
     - ECO change report (clock network, 0 differences); routed clock
       check on the ECO layout
   * - E8
     - The base order on the east edge is not the bit order, so any order
       check against the base fails.
     - The ECO order is stated in the integration notes, and ``pins`` and
       ``pin_order`` are left out of the ``frozen`` comparison by intent.
     - fixed
     - ``make eco-pin-check``
   * - E9
     - The hand-over needs an ECO sign-off configuration, change, timing
       and IR reports, and views with the moved pins.
     - ``signoff/wfu_eco.toml``, the change report in ``runs/``, and
       ``make views`` for both revisions.
     - fixed
     - release run of both levels
   * - E10
     - Repeaters are chosen on estimates, and a bit whose estimate is wrong
       could end slower.
     - The change report lists every correction port's routed slack before
       and after at the ECO budget.
     - fixed
     - ECO change report, per-port table
   * - E11
     - Figures in the plan: offset -37.3 um (is -37.1), BUFx6f input load
       25% over BUFx4f (is 18%), ``cor_valid``'s port buffer is LVT, and
       ``cor_ready``'s first cell is a hold buffer.
     - Corrected in the plan.
     - fixed
     - the plan's ECO section

Base closure review
-------------------

Four findings on the closure of the base revision are listed below. The
first two are on the checks. Neither asked for a change of
the RTL. The sign-off rejects a bench that reaches inside the design, so the
internal rules are assertions bound into the RTL in a second build of the
same bench, which makes every run of it (see :doc:`verification`, section
Internal assertions). An assertion covers the stimulus of those runs, not
every input.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 10 14

   * - Finding
     - Failing case
     - Fix
     - Status
     - Covered by
   * - Out-of-range pick in the commit block
     - ``wfu_commit`` reads ``patch_q`` and ``count_q`` at
       ``picked_entry_q``, which has 32 codes for 28 entries. The equivalence
       job takes the unknown there as don't-care, and nothing showed that the
       index stays below 28 where the value is used.
     - The pick is asserted to name one of the 28 entries at every edge
       where the table is read, and the argument for it is written down.
       Every default of the RTL is listed with its verdict, and none assigns
       an unknown.
     - closed
     - ``make bench-assertions``, rule ``pick_in_range``; fault
       ``commit_pick_out_of_range`` in the sign-off's bench and in ``make
       bench-assertions-selftest``
   * - Surviving mutant: boundary SRAM enable stuck at 1
     - An idle boundary SRAM stays enabled, and every run of the sign-off's
       bench passes.
     - The chip enable rule of every SRAM is stated in the datapath
       description and asserted on all sixteen SRAMs. The mutant changes
       only the macro pins, which the sign-off's bench may not observe, so
       its mutant check still counts the mutant. No input sequence makes a
       port differ (verification description, section Mutants).
     - survives in the sign-off's count, covered by an assertion
     - ``make bench-assertions``, rule ``sram_enable``; faults
       ``boundary_enable_stuck``, ``syndrome_enable_stuck``,
       ``match_read_enable_lost``
   * - Surviving mutant: row crossbar order bit stuck at 0
     - On syndrome bank 3 engine 3 goes ahead of engine 2, and every run of
       the sign-off's bench passes.
     - The grant order is stated as a table and asserted against a reference
       model on both crossbars. The mutant moves only the cycle field, within
       the 1,200-cycle budget, so the ports cannot tell it from the RTL. The
       boundary crossbar's arbitration and wait bound are now stated too,
       contention cases in ``worst`` reach every pair of engines and the
       longest wait, and the planted boundary order fault fails.
     - survives in the sign-off's count, covered by assertions; the wait
       under the mutant is bounded by an estimate, not a proof
     - ``make bench-assertions``, rules ``grant_order`` and
       ``boundary_wait``; faults ``row_order_stuck`` and
       ``boundary_order_stuck``, also sign-off faults of each level
   * - Surviving mutant: matcher pipeline-empty term
     - ``done`` without the broadcast and distance stages, and every run of
       the sign-off's bench passes.
     - The mutant differs only where a rule is broken, ``start`` only while
       inactive or both stages empty once every entry is matched, and both
       rules hold in every run. ``done`` therefore rises at the same edge,
       and the ports cannot see the mutant. Both rules and the state in
       which ``done`` would differ are now proven unreachable for every
       input by k-induction on the engine, so the mutant is equivalent.
     - closed by proof; still counted as a survivor by the sign-off's
       mutant check
     - ``make proof``, ``make proof-selftest`` (fault
       ``matcher_sweep_early``); ``make bench-assertions``, rules
       ``matcher_start`` and ``matcher_empty``
   * - Picture hides the floorplan
     - At README size the routed picture shows no macro name, channel, cell
       placement or pin edge.
     - A floorplan picture drawn from the routed DEF, with the macros named
       by a rule on their instance names, the logic cells without routing,
       the port groups on their edges and the ECO corridor found among the
       placement blockages.
     - closed
     - ``make floorplan-picture`` (``doc/floorplan.png``), also run on the
       ECO revision's DEF
   * - Floorplan targets missing from the targets table
     - The starting utilization, the aspect ratio, the port budgets by
       interface and the signal and power layers had no row.
     - Rows added, each with the run and commit that measured it.
     - closed
     - README targets table; floorplan check (utilization, outline, routing
       layers); sign-off ``sdc`` and ``routing`` checks

Speed grade review
------------------

The speed-grade section of the plan was reviewed against the requirements,
the limits of ``wfu_1g`` and the routed base's timing at 1.000 ns, before the
first layout of the speed grade. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan read all 45 failing matcher endpoints as the nearest-lane
       search. Only 10 are (``nearest_partner``, TNS -413 ps); 33 are the
       matched-flag update (``matched``, TNS -135.5 ps, worst -13.5 ps), and
       the synthesis at 1.000 ns names a ``read_t`` to ``matched`` path as
       its latest, so the first lever moves the worst path onto a group that
       the plan had not read.
     - serious
     - The plan reads the matched-flag paths with their cause and the
       lever that takes them (the synthesis at the new period and sizing).
     - run r13 (``make wfu_1g-probe``): worst ``matched`` endpoint
       +39.0 ps on the flow's extraction; sign-off ``slack`` on ``wfu_1g``
   * - S2
     - Attempts 2 and 3 were not different levers: the LVT scan flops of
       attempt 3 are what attempt 1's repair already does (the base has 154
       LVT and 106 SLVT scan flops, some on the worst paths), and attempt
       2's margin rested on global-route timing being optimistic, where the
       base reads +33.5 ps at global route, +42.1 ps routed and +58.5 ps at
       sign-off.
     - serious
     - Attempts 2 and 3 are now useful skew on the capture registers of the
       nearest-lane search and the commit pick, counted by the clock check,
       and scripted sizing and fanout splitting of the matcher's broadcast
       nets with a listed SLVT rule.
     - not run: attempt 1 met 1.000 ns (runs r11 and r13)
   * - S3
     - Hold at the fast corner was put on ``scan_in[16]`` (+7.8 ps) and the
       claim was that setup's faster cells stay off the hold paths. The worst
       hold is a core-clock shift path (+7.5 ps), and a flop taken to LVT or
       SLVT loses about 10 or 17 ps of hold on its own shift path; 345 of the
       369 hold endpoints under 18 ps are SI pins.
     - moderate
     - The plan states the hold cost of a flop's Vt and repairs shift-path
       hold at the SI pin, off the functional path.
     - run r13: hold +9.2 ps at FF (sign-off ``slack``), +9.5 ps on the
       flow's extraction; the scan shift of ``make wfu_1g-checks`` on the
       routed netlist
   * - S4
     - Leakage was overstated a thousand times (13 mW for a thousand SLVT
       cells, where the Liberty's pW give 13 uW), and the real cost, the
       dynamic power at the higher clock (73.5 mW to about 82 mW), and its IR
       drop were not given.
     - moderate
     - Units corrected; the plan gives the power and IR estimate at 1 GHz.
     - sign-off ``power`` (78.5 mW) and ``ir`` (1.10%) on ``wfu_1g``,
       run r13
   * - S5
     - The cycle table understated the overheads on the worst paths: setup
       up to 34.6 ps (not 21), the clock term up to 26.1 ps (not 15), so the
       defect-list path has 772 ps of logic, and the gap is 2.9% to 7.8% of
       the logic, not 2% to 11%.
     - moderate
     - The table gives the recomputed ranges.
     - run r10 probe (``make wfu_1g-probe-base``)
   * - S6
     - Path readings wrong in detail (the scheduler's adder has six FAx1 and
       two MAJx2; the defect list's weak driver is an OR3x2 at 11.5 fF), and
       the sizing of the matcher's already-SLVT broadcast buffer (about
       23 ps by its tables) was not planned.
     - minor
     - Readings corrected; sizing of the broadcast nets is in lever 3 and
       attempt 3.
     - run r13 probe: the matcher's worst path at +19.6 ps
   * - S7
     - SRAM input hold at the fast corner (+15.5 ps on the base) was not
       covered, while the plan let the setup repair change clock buffers,
       and the SRAM clock buffers are sized at the slow corner only.
     - minor
     - The plan states the SRAM input hold and names the check that covers
       every SRAM input pin.
     - sign-off ``slack`` hold at FF on ``wfu_1g`` (run r13); the clock
       check of ``make wfu_1g-checks`` at both corners with the SRAM pins
   * - S8
     - "Synthesis at the new period changes nothing else" is not true: a
       new netlist means new placement, stitch, tree and routing, so every
       base figure the plan leans on has to be measured again.
     - minor
     - Said so; every speed-grade figure in the README comes from the speed
       grade's own runs.
     - runs r11 to r13; README targets table, speed-grade column

Compact derivative review
-------------------------

These are the findings of the review of the plan's section on the compact
derivative, read against the requirements together with its scripts and
the placed and routed layouts of run r21. The failing cases are measured on
that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The grid kept the base's offsets, so the last M6 and M8 straps ended
       9.4 and 6.5 um below the north edge, over the bank channels' tops and
       the clock root. A placement-stage drop analysis put 94 cells over 3%
       there, and the plan gave no VSS estimate.
     - high
     - The derivative's grid centres each strap layer on its core
       (``flow/wfu_compact_pdn.tcl``); the plan states both rails.
     - sign-off ``ir``: 1.28% and 1.24% at the clock root before (run
       r22), 0.83% and 0.81% after (run r24)
   * - C2
     - A correction-stream ECO cannot use the south gap: of its 50 um only
       4.4 um lie in the east half of the south edge, which the matching
       banks hold.
     - high
     - The plan states where the ECO pins would go (on M5 over the matching
       banks) and where their repeaters would stand, and that the pin
       clearance from macros would not hold there. No ECO revision of the
       derivative is built.
     - not covered by a run; listed in the release notes
   * - C3
     - 28 of 126 north pins, ``core_clk`` among them, stand over syndrome
       banks and 20 more within 4 um of a bank corner, against the plan's
       pin clearance; the plan claimed the clock drops into a channel.
     - medium
     - The plan allows north pins over the banks, which obstruct M1 to M4
       only, and states where the clock's root buffer stands.
     - sign-off ``routing``, ``drc`` and ``lvs`` on run r24; clock check
       (run r25)
   * - C4
     - Nine north pins overlapped an M5 strap, while the pin script's strap
       guard looked at M4, which has no strap at the edges.
     - medium
     - The pin script closes the north edge to the pin placer within 0.2 um
       of every M5 strap. The floorplan check holds every pin 0.2 um from
       the straps of its layer where the level sets it.
     - floorplan check "pins clear of the straps" (run r25), and its
       self-test case ``straps`` on the base's pins
   * - C5
     - No region places the engines, and engines 1 and 3 stand 115 to 140 um
       from their matching banks, not engines 0 and 1 at 100 um as planned.
     - low
     - The plan describes the engines' places from the layout and keeps no
       region, since their paths meet timing.
     - sign-off ``slack`` on run r24 (+83.8 ps)
   * - C6
     - The south channels' blockages drop the base's 8 um strip above the
       channels without saying so.
     - low
     - The plan says so and why.
     - global route of run r24, no overflow
   * - C7
     - Figures of attempt 1 left in the plan (the gap of 35 um, tracks over
       38.5 um), the claim on stacked banks, 2,310 um² for 2,315, a settings
       comment on an 8 um inset.
     - low
     - Corrected from the layout.
     - floorplan check (run r25)
   * - C8
     - The pin order check held bits within a bus only: ``cor_valid`` and
       ``cor_ready`` swapped, or ``ing_patch`` below ``ing_data[0]``, passed.
       The pin script's bus widths were typed in.
     - low
     - The level's settings give each edge's whole sequence, which the pin
       script places and the check holds.
     - self-test cases ``ingest`` and ``handshake`` (run r25)

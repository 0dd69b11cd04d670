Project checks
==============

The project's own checks cover what the sign-off command leaves out. Three
are simulations: shifting through the scan chains of the stitched netlist,
the values of the control outputs after reset in four states, and the
internal assertions over every run of the testbench (see
:doc:`verification`, section Internal assertions). A k-induction proof covers
one rule of the matcher for every input. Three read the routed
block: clock insertion and skew over every register and SRAM clock
pin, the utilization of the outline, and the share of SLVT cells. Each is a
make target, and each passes only on its pass line and exit code 0. A missing
input, a failed build, a crash or a time-out fails it.

Flat timing across a hierarchy does not apply to this block, because ``wfu``
is a single level with no hardened partitions.

Scan shift
----------

Every flop of the placed block is an ASAP7 scan flop (``SDFHx1`` to
``SDFHx3``), which has only a QN output, so each flop inverts the shifted
data. The flops are stitched by location into 17 chains from ``scan_in[c]``
to ``scan_out[c]``. Repair may add buffers and inverters between the flops.

=======  ============  ============================
Chains   Clock         Length in the current layout
=======  ============  ============================
0 to 15  ``core_clk``  688 or 689 flops (run r34)
16       ``fab_clk``   67 flops
=======  ============  ============================

The check first traces the netlist. ``scripts/scan_chains.py`` follows each
chain back from its ``scan_out`` port through buffers and inverters to its
``scan_in`` port. It compares the length, the clock of every flop and the
first and last flop with the stitch report (``scan_chains.txt``), requires
every scan flop to sit on exactly one chain, and counts the inversions
between the ports. Any difference fails the check.

The netlist is then simulated in Verilator, in two states and without delays,
with ``scan_en`` high and both clocks at the shift period of 10 ns. Every
chain gets its own pseudo-random sequence for twice the longest chain plus 64
cycles (1,388 cycles now). The sequence is shifted three times:

#. with both clocks running;
#. with ``core_clk`` alone, ``fab_clk`` held low;
#. with ``fab_clk`` alone, ``core_clk`` held low.

In each pass, every chain whose clock runs must return its sequence at
``scan_out`` after exactly its reported length in cycles, true or inverted as
the trace counted. The first match over all delays is taken, so a chain that
is one flop short is reported with its real length. Every chain whose clock
is stopped must hold ``scan_out`` steady. A flop on the wrong clock shifts
correctly in the first pass, because both clocks have the same edges, and
fails in one of the other two.

The combinational cells use the kit's Verilog models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit gives them for RVT
only, so the LVT and SLVT names are served by copies that are renamed at run
time in the run folder. The kit's scan flop models update from a table
primitive in the active region. Without delays a flop then takes its
neighbour's new value on the same edge, and the chains appeared half as long
as they are. The scan flops therefore come from ``tests/scan_cells.v``, with
the kit's function and a nonblocking update. The clock gate and the SRAMs use
the models in ``sim/``.

Run it from the repository's root:

.. code-block:: sh

   make scan-shift
   make scan-shift SCAN_NETLIST=NETLIST.v SCAN_RUN=NAME

``SCAN_NETLIST`` defaults to the placed netlist and ``SCAN_CHAIN_REPORT`` to
the flow's ``scan_chains.txt``. Both are copied into
``build/simchecks/SCAN_RUN/`` first, and a report newer than the netlist fails
the check, because the layout is then still running. The folder holds the
trace (``trace.log``), the Verilator build (``build.log``) and the passes
(``shift.log``). A run takes about 85 seconds with 4 threads, of which
Verilator's conversion of the netlist takes about 60.

``make scan-shift-selftest`` runs the same check on a copy of the netlist with
four faults, made by ``scripts/scan_break.py``, and passes only if exactly
the expected results fail.

=========================================  ==================================
Fault in the copy                          Expected failures
=========================================  ==================================
chain 3 skips its flop 100                 The trace counts one flop fewer than
                                           the report. Passes 1 and 2 find the
                                           sequence one cycle early.
SI of flop 200 of chain 7 tied low         The trace finds no driver. Passes
                                           1 and 2 never see the sequence.
flop 300 of chain 10 and flop 30 of        The trace finds both clocks on
chain 16 exchange their clocks             each chain. Pass 1 passes, pass 2
                                           fails chain 10 and pass 3 fails
                                           chain 16.
=========================================  ==================================

Result on the placed netlist of run r06, on release 1.0's RTL, run
``scan_place``: 10,651 scan flops, all on a chain, and every chain passes the
trace and all three passes. The layouts of run r34 carry 11,083 on the same
17 chains, and their routed netlists pass the same check in that run. The inverters
column counts the inverting cells on the path other than the flops, and the
``scan_out`` column gives its polarity against ``scan_in``.

=====  ============  =====  =========  ============  ======
Chain  Clock         Flops  Inverters  ``scan_out``  Result
=====  ============  =====  =========  ============  ======
0      ``core_clk``  662    24         true          pass
1      ``core_clk``  661    28         inverted      pass
2      ``core_clk``  662    22         true          pass
3      ``core_clk``  661    32         inverted      pass
4      ``core_clk``  662    42         true          pass
5      ``core_clk``  661    48         inverted      pass
6      ``core_clk``  662    22         true          pass
7      ``core_clk``  661    90         inverted      pass
8      ``core_clk``  662    38         true          pass
9      ``core_clk``  661    388        inverted      pass
10     ``core_clk``  662    148        true          pass
11     ``core_clk``  661    178        inverted      pass
12     ``core_clk``  662    148        true          pass
13     ``core_clk``  661    100        inverted      pass
14     ``core_clk``  662    70         true          pass
15     ``core_clk``  661    62         inverted      pass
16     ``fab_clk``   67     0          inverted      pass
=====  ============  =====  =========  ============  ======

The self-test, run ``scan_faults``, failed exactly the results in the fault
table, so it passed.

Reset in four states
--------------------

The reset check simulates the RTL in the simulator in four states, so that
every register and memory word starts unknown. The SRAMs use the models in
``sim/``, whose output is unknown after an edge with chip enable low. The
clocks run at their functional periods, 1.111 ns and 2.0 ns, with the fabric
clock offset by 0.373 ns so that its edges drift against the core's.

Both resets are low from time zero and are held for their specified minimum.
``core_rst_n`` rises a third of a cycle after the 16th ``core_clk`` edge.
``fab_rst_n`` rises at the 4th ``fab_clk`` edge. Inputs that no handshake
qualifies are driven unknown: ``ing_data``, ``ing_patch``, ``ing_round`` and
``ing_last`` between beats, and the address-phase and write-data signals of
the bus outside their phases. The bus has the unit as its only slave, so
``ahb_hready`` is ``ahb_hreadyout``.

After both releases the testbench (``tests/reset_xcheck_tb.sv``) makes these
accesses and beats:

* reads of ``ID``, ``IRQ_ENABLE``, ``CTRL`` and ``STATUS``, writes of
  ``IRQ_ENABLE`` (all three bits) and ``CTRL``, and a byte read of ``ID``,
  which must be answered with ERROR;
* in parallel, a stream of five rounds on patch 0 with a few detection
  events, and a beat with patch tag 9, whose tag error raises ``irq``;
* a read of ``IRQ_STATUS`` and a write that clears the tag error.

=====================================  ===========================  ===================
Output                                 Sampled                      From
=====================================  ===========================  ===================
``ing_ready``, ``cor_valid``           every ``core_clk`` cycle,    the third
                                       mid-cycle                    ``core_clk`` edge
``ahb_hreadyout``, ``ahb_hresp``,      every ``fab_clk`` cycle,     the first
``irq``                                mid-cycle                    ``fab_clk`` edge
=====================================  ===========================  ===================

Each sample must be 0 or 1, never X or Z, until 4,000 ``core_clk`` cycles
after the core reset is released. ``ing_ready`` and ``cor_valid`` must be 0
while ``core_rst_n`` is low. The read data of every read must be known, and
the reads must return the reset and written values. So that a run in which
nothing happens can't pass, the check also requires the ERROR response, an
``irq`` that rises and falls again after the clear, and at least one end
record on the correction stream.

Run it from the repository's root:

.. code-block:: sh

   make reset-xcheck

The log is ``build/simchecks/xcheck/sim.log``. The run takes under a second.

``make reset-xcheck-selftest`` runs the check on a copy of the RTL under
``build/simchecks/xcheck_fault/`` in which the read pipeline of the commit
block (``flight_q``) has lost its reset, and passes only if the check fails
with ``cor_valid`` unknown. That run, ``xcheck_fault``, reported ``cor_valid``
unknown from 21.1 ns, one cycle after the core left reset, and ``irq``
unknown once the unknown events reached the fabric side.

Result on the current RTL, run ``xcheck``: pass, over 4,015 ``core_clk`` and
2,232 ``fab_clk`` cycles, with one end record.

Routed block
------------

``make routed-checks`` runs the three checks below on ``build/wfu/final`` and
then the scan shift check on the routed netlist. The bounds are the plan's
targets. The clock and SLVT bounds are set in ``flow/flow.mk``, the
utilization bound and the outline in each level's own settings.

=====================  ==============================================  ===============
Check                  Rule                                            Bound
=====================  ==============================================  ===============
``clock-check``        latest arrival and spread of arrivals over      insertion
                       every ``core_clk`` register clock pin and the   300 ps, skew
                       16 SRAM clock pins, clock gates aside, at the   50 ps
                       slow and the fast corner, on parasitics
                       extracted from the routed DEF
``utilization-check``  standard cells (taps, decaps and fillers        60% (72% for
                       aside) and macros over the core, whose size     the compact
                       must match the outline in the flow settings     derivative)
``vt-check``           SLVT cells among the standard cells             25%
=====================  ==============================================  ===============

The clock check also fails when a register or SRAM clock pin has no arrival,
when an SRAM is not reached by ``core_clk``, or when it finds fewer than 1,000
sinks. It lists the arrival at each SRAM clock pin.

``make routed-checks-selftest`` runs each check with its bound below the
figure that the routed block measures and passes only if every one of them
fails with a FAIL line. In run r34 it reported:

.. code-block:: text

   ok   clock-check:CLOCK_MAX_SKEW_PS=20: FAIL skew 23.2 ps is over 20 ps
   ok   clock-check:CLOCK_MAX_INSERTION_PS=200: FAIL insertion 259.0 ps is over 200 ps
   ok   utilization-check:MAX_UTIL_PCT=50: FAIL utilization 55.5% is over 50%
   ok   vt-check:MAX_SLVT_PCT=1: FAIL SLVT share 2.4% is over 1%
   PASS routed-checks self-test

Results in run r34:

==============================  ==================================  ======
Check                           Figure                              Result
==============================  ==================================  ======
Clock tree, slow corner         insertion 235.8 to 259.0 ps,        pass
                                skew 23.2 ps, SRAM pins 243.2 to
                                259.0 ps
Clock tree, fast corner         insertion 140.0 to 159.9 ps,        pass
                                skew 19.9 ps, SRAM pins 145.4 to
                                159.9 ps
Utilization                     62,809 cells, 9,220 um², macros     pass
                                15,449 um², core 266.65 x 166.59
                                um: 55.5%
SLVT share                      1,513 of 62,809 cells, 2.4%         pass
                                (LVT 4.6%, RVT 93.0%)
Scan shift, routed netlist      17 chains, 1,442 cycles a pass,     pass
                                every chain in all three passes
==============================  ==================================  ======

The sign-off command measures insertion and skew over the registers alone,
and clock slew, at each corner. The clock check adds the SRAM clock pins,
which the plan requires to sit on the register tree.

ECO revision
------------

``make eco-checks`` runs the checks of the routed block on the ECO revision
(``build/wfu_eco/final``), with the ECO constraints, and the floorplan
check with ``WFU_REVISION=eco``. In that mode the check holds the 66
correction pins to the east half of the south edge, no closer than 4 um to
the corner, and in bit order from west to east (``cor_data[0]`` to
``cor_data[63]``, then ``cor_valid`` and ``cor_ready``). Its routing-layer
part decodes every signal wire of the routed DEF and fails on any above M7.

Each part was seen to fail on a bad input:

.. code-block:: text

   make eco-pin-check-selftest    (the ECO pin rule on the base's routed DEF)
       cor_data[0] is not on the east half of the south edge, clear of the corner
   PASS eco pin check fails on the base pins
   make routing-layer-selftest    (a copy of the ECO DEF with one signal wire moved to M8)
       net _00270_ is routed on M8
   PASS routing-layer check fails on a signal wire on M8

The routing-layer part had never run on a routed DEF before the ECO. It
compared the wire decoder's integer code with a name, so it never ended on
wires; it now takes about 30 s on the routed block.

Results on the ECO layout of run r08: pin sides and order pass, routing
layers pass, clock tree as in the base (slow 227.1 to 256.4 ps, skew
29.3 ps; fast 129.7 to 156.9 ps, skew 27.3 ps), utilization 54.7% (60,134
cells, 8,862 um²), SLVT 2.5%, and the scan shift through all 17 chains of
the ECO netlist.

Speed grade
-----------

``make wfu_1g-checks`` runs the checks of the routed block on the speed
grade (``build/wfu_1g/final``) with its constraints, and two checks of its
own:

* ``wfu_1g-floorplan-compare`` (``scripts/compare_floorplan.py``) compares
  the speed grade's DEF with the base's: die area and rows, the 16 macros'
  masters, places and orientations, the grid's special nets, and every pin's
  layer, shape and place (placed or fixed alike). CI runs it on the placed
  layouts, the checks on the routed ones. ``wfu_1g-floorplan-compare-selftest``
  runs it on the ECO revision's routed DEF, whose correction pins moved, and
  passes only if it fails on the pins.
* ``wfu_1g-design-check`` (``scripts/speed_grade_design.py --check``) holds
  ``designs/wfu_1g.json`` to ``design.json`` with the speed grade's clock and
  flow. Its self-test in CI feeds it a copy with the core clock left at
  1.111 ns and passes only if it fails.

.. code-block:: text

   FAIL pins: 66 of 337 differ from the base, first ['cor_data[0]', 'cor_data[10]', 'cor_data[11]']
   PASS the floorplan comparison fails on the eco revision's pins
   FAIL build/wfu_1g/design_fault.json differs from design.json with the speed grade's clock and flow; ...
   PASS the design check fails on a core clock of 1.111 ns

Results on the layout of run r13: outline, macros, grid and all 337 pins as
in the base; clock tree at the slow corner 237.5 to 270.6 ps, skew 33.1 ps,
at the fast corner 136.7 to 159.8 ps, skew 23.2 ps, with the SRAM pins;
utilization 54.9% (60,845 cells, 8,933 um²); SLVT 3.8%; the scan shift
through all 17 chains of the routed netlist; and the routed netlist proved
equal to the RTL with the base job's settings. The floorplan comparison
found run r11's layout 287 pins away from the base's, and was written for
that.

Floorplan check
---------------

``make floorplan-check`` reads the floorplan DEF after the scan swap and the
grid, and a placed or routed DEF. It checks the outline against the level's
settings, the starting utilization within 1.5 points of the level's figure,
the scan swap, the macros' orientation (R0 or MY), the keep-outs, the pin
sides, the pin order and the pins' clearance from the straps where the
level asks them, the 17 scan chains and the routing layers. Each level's
settings file gives its rules:

=====================  ======================  ======================  ======================
Setting                Base, ECO revision,     Compact derivative      Rule
                       speed grade
=====================  ======================  ======================  ======================
``CORE_AREA``          266.70 x 166.70 um      210.60 x 172.53 um      core size, one site
                                                                       or row either way
``FLOORPLAN_UTIL``     53%                     65%                     cells after the scan
                                                                       swap and macros
``WFU_CORE_RATIO``     1.6                     1.2-1.6                 within 0.02, or
                                                                       inside the range
``WFU_MACRO_INSETS``   syndrome banks each,    none                    distance below the
                       matching banks' stack,                          north edge; other
                       8 um                                            macros flush or 15 um
``WFU_CORRIDOR``       south_east:12           none                    partial blockage,
                                                                       no macro in it
``WFU_PIN_ORDER``      none                    west: ingest, east:     each edge's whole
                                                                       correction              sequence, buses in
                                                                                               bit order
``WFU_PIN_STRAP_``     none                    0.2 um                  no signal pin nearer
``CLEARANCE``                                                          a supply strap of its
                                                                       layer at its edge
``WFU_MAX_UTIL``       60%                     72%                     routed utilization
=====================  ======================  ======================  ======================

The logs of the floorplan check on the base's placed layout, the ECO
revision's routed layout and the speed grade's placed and routed layouts are
line for line those of the check before the settings moved into each level
(runs r23 and r25). ``make wfu_compact-floorplan-check-selftest`` feeds the
derivative's check seven bad inputs and passes only if each fails with its
own message. It runs in CI.

.. code-block:: text

   ok   outline: FAIL outline 266.65 x 166.59 um
   ok   utilization: FAIL utilization 53.2% at the floorplan
   ok   straps: ahb_haddr[0] lies 0.096 um from a supply strap on M5, within 0.2 um
   ok   ratio: core aspect ratio is 1.221, outside 1.3 to 1.6
   ok   insets: g_syndrome[0].u_bank.u_ram is 0.02 um below the north edge, the plan says 8
   ok   ingest: pin 6 of the west sequence is ing_data[6], not ing_data[5]
   ok   handshake: pin 65 of the east sequence is cor_ready, not cor_valid
   PASS the derivative's floorplan rules fail on bad inputs

The first three cases read the base's layouts against the derivative's
settings, the ratio case sets a range that excludes 1.221, the insets case
gives the base's insets, and the last two swap two pins in copies of the
derivative's placed DEF (``scripts/swap_pins.py``). The straps case shows
that the base's pin placer left twelve north pins within 0.2 um of an M5
strap; the base holds no such rule, and its routing is clean.

The chain trace follows buffers, inverters, clock inverters and hold
buffers between flops. Until run r25 it did not pass clock inverters, and on
the derivative's routed layout of run r24, where the repair had put a
``CKINVDCx20`` on five chains, it reported them short.

Compact derivative
------------------

``make wfu_compact-checks`` runs the floorplan check on the routed DEF and
the checks of the routed block on ``build/wfu_compact/final``, fails the
utilization check once at 60% to see the derivative's own bound act, then
shifts through the routed netlist's chains and proves the routed netlist
equal to the RTL with the base job's settings.

Results on the layout of run r24 (commit 96fa974), run r25: the floorplan
check passes all ten parts; clock tree at the slow corner 226.3 to
250.4 ps, skew 24.1 ps, at the fast corner 132.5 to 151.4 ps, skew 18.9 ps,
with the SRAM pins; utilization 66.9% (59,385 cells, 8,857 um²) against
72%, and ``FAIL utilization 66.9% is over 60%`` at the base's bound; SLVT
5.2%; the scan shift through all 17 chains (1,388 cycles a pass); and the
routed netlist proved equal to the RTL.

Matcher proof
-------------

``make proof`` proves eleven invariants of ``wfu_engine`` by k-induction
(``tests/formal``), among them the rule that makes the matcher's
pipeline-empty mutant equivalent (:doc:`verification`, section Matcher
proof). It passes only on sby's PASS status with exit code 0, passing base
case and induction, and all eleven assertions present in the built model, so
a checker that did not bind fails. ``make proof-selftest`` plants
``matcher_sweep_early`` in a copy of the RTL and passes only if both of its
tasks fail with a counterexample from reset. Both run in CI, in about 15 s.

.. code-block:: text

   PROOF PASS: 11 assertions proven by k-induction
   ok   fault: failed assertion wfu_engine.\matcher_props.sweep_start at wfu_matcher_props.sv:43.7-44.88 step 13
   ok   fault_target: failed assertion wfu_engine.\matcher_props.matcher_empty at wfu_matcher_props.sv:53.7-54.72 step 17
   PROOF SELFTEST PASS: the planted fault fails the proof

Hand-off views
--------------

``make views-correlation`` compares each build's timing views with its routed
block at every corner in both modes (:doc:`integration`, section Correlation
of the views), and ``make views-correlation-selftest`` reads the base's fast
functional view in place of its slow one and passes only if that run fails.
Both run in ``make project-checks``, not in CI, because they need the routed
builds and take about 14 minutes. On the compact derivative the check fails
in five group figures, where the view reads 5.0 to 7.0 ps tighter than the
block (:doc:`integration`, section Correlation of the views). The copy step of ``make views`` fails if a
view lacks its generator line or names a tool.

.. code-block:: text

   PASS views correlation: every group within 5.0 ps in 18 runs    (run r17, three builds)
   FAIL views correlation: 5 groups or runs outside 5.0 ps or not timed    (run r25, compact)
   wfu      func  slow    ingest          114.11   187.00 +72.89      45.65    95.66 +50.01  FAIL setup and hold
   PASS the correlation fails with the fast view in place of the slow one

Not covered
-----------

* Capture. The shift check holds ``scan_en`` high throughout, so the scan
  multiplexer's functional path and the capture clocking are not exercised.
* Timing. Both checks run without delays, and the shift check in two states.
  Shift timing is judged by sign-off's ``shift`` mode.
* Flop order inside a chain beyond its length, clock and end flops, since the
  stitch report lists only the ends.
* X-optimism of the RTL. An ``if`` on an unknown condition takes its ``else``
  branch in simulation, so a register without reset can read as known there.
* Other reset sequences. Only the minimum lengths, both resets from time zero
  and one phase of the clocks are simulated; resets during traffic are
  covered by the testbench's ``core_reset`` and ``fab_reset`` runs.

Integration notes
=================

The WFU sits between the readout aggregator, which feeds its west edge, and
the Pauli-frame unit, which takes the correction stream. The QEC controller
carries eight WFUs, one per stabilizer basis and patch group. Each WFU shares
``core_clk`` synchronously with the aggregator and the Pauli-frame unit, and
its AHB-Lite slave hangs on the controller's fabric bus.

Pins and edges
--------------

Two revisions are delivered with the same cell, ``wfu``. They differ only in
the correction stream's pins, the repeaters on its outputs and the
correction output budget. Coordinates are pin centres in um, with the die
from (0, 0) to (271.02, 171.02).

==================  ===========================  ===========================
Interface           Base revision                ECO revision
==================  ===========================  ===========================
ingest (143)        west edge, M4, y 6.3 to      unchanged
                    72.7
correction (66)     east edge, M4, y 66.3 to     south edge, M5, x 135.5 to
                    72.6                         266.8
AHB-Lite, ``irq``,  north edge, M5, x 145.5 to   unchanged
fabric clock and    264.8
reset (89)
scan, core reset    north edge, M5, x 11.4 to    unchanged
(36)                125.5
``core_clk``        north edge, M5, x 135.5      unchanged
supplies            M9 block pins (VDD, VSS)     unchanged
==================  ===========================  ===========================

In the ECO revision the correction pins run in bit order from west to east:
``cor_data[0]`` at x = 135.5 um to ``cor_data[63]`` at 263.0 um, then
``cor_valid`` and ``cor_ready``, about 2.02 um apart. A few pins stand up to
0.3 um off that pitch to keep clear of the grid's M5 straps. In the base
revision the order along the east edge is the pin placer's and is not the
bit order. The exact pin shapes are in each revision's abstract.

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's grid,
so a parent can route over the block on M8 and M9 only where it keeps clear
of the straps.

Timing at the boundary
----------------------

The block's port delays count from the mean arrival of its own clock tree at
the port registers. A parent that shares ``core_clk`` balances the
aggregator's and the Pauli-frame unit's trees to the block's insertion
delay, which the ECO leaves untouched.

==============================  ===========================  ===================
Core clock at the registers     Slow corner                  Fast corner
==============================  ===========================  ===================
mean insertion                  233 ps                       143 ps
range, registers and SRAM       236 to 259 ps                140 to 160 ps
clock pins
skew                            20 ps (23 ps with SRAMs)     20 ps
==============================  ===========================  ===================

The means and the register skew are the sign-off's figures of run r34 (the
fast-corner mean is its port-skew reference), and the ranges are the routed
clock check's in the same run. Both revisions give the same
figures. The specification allows 350 ps
of insertion and 80 ps of skew.

==================  ===============================  ==================================
Interface           Base revision                    ECO revision
==================  ===============================  ==================================
ingest inputs       valid 611 ps after the edge at   unchanged
                    the latest (55%; the
                    specification's base budget is
                    500 ps, 45%)
``ing_ready``       arrives 444 ps (40%) before the  unchanged
                    next edge
``cor_valid``,      arrive 444 ps (40%) before the   arrive 555 ps (50%) before the
``cor_data``        next edge                        next edge
``cor_ready``       valid 500 ps (45%) after the     unchanged
                    edge at the latest
AHB-Lite, ``irq``   1,000 ps (50%) each way in the   unchanged
                    2.0 ns fabric period
==================  ===============================  ==================================

Every input is also held for hold checks at a minimum input delay of 0 ps,
that is, an input may change at the mean clock arrival but not before. The
block's worst hold slack at the fast corner is +9.2 ps in both revisions
(run r34), and every input path has at least that much, so a parent path of
-9.2 ps or more into any input is safe, in practice any path with a flop and
a wire. On the flow's extraction the ingest inputs have 17.4 ps and
``cor_ready`` 33.4 ps in the ECO revision (23.8 ps in the base), from the
ECO revision's report of run r33. The scan inputs were not timed one by one on
these layouts.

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
specification's macro powers added. The block's own static drop is 1.02% of
the supply on VDD and 0.92% on VSS in both revisions (run r34,
7.15 mV worst at a boundary bank), fed at its M9 pins. A parent's drop to those pins adds to it, so the
parent keeps its share within the remaining 1.98% of the 3% limit.

Speed grade at 1 GHz
--------------------

The speed grade ``wfu_1g`` is the same block, cell ``wfu``, with the base
revision's pin map, outline, macros and grid, signed off with the core clock
at 1.000 ns. Its abstract has the base's pins in the base's places. Its
port budgets are the same shares of the shorter period:

==================  ===============================================
Interface           Speed grade, core clock 1.000 ns
==================  ===============================================
ingest inputs       valid 550 ps after the edge at the latest (55%;
                    the specification's base budget is 450 ps, 45%)
``ing_ready``       arrives 400 ps (40%) before the next edge
``cor_valid``,      arrive 400 ps (40%) before the next edge
``cor_data``
``cor_ready``       valid 450 ps (45%) after the edge at the latest
``core_rst_n``,     450 ps (45%) after the edge; outputs 400 ps (40%)
scan ports on the
core clock
AHB-Lite, ``irq``   1,000 ps (50%) each way in the 2.0 ns fabric
                    period, as in the base
==================  ===============================================

Every path of the speed grade keeps at least +60.0 ps of setup slack at
the slow corner (run r34), the ingest inputs at 550 ps outside among them,
so the aggregator's side has no more than 550 ps.

==============================  ===========================  ===================
Core clock at the registers     Slow corner                  Fast corner
==============================  ===========================  ===================
mean insertion                  240 ps                       146 ps
range, registers and SRAM       239 to 266 ps                139 to 163 ps
clock pins
skew                            26 ps (27 ps with SRAMs)     24 ps
==============================  ===========================  ===================

The means and the register skew are the sign-off's figures of run r34, and
the ranges the routed clock check's in the same run. A parent that runs the
speed grade balances its trees to 240 ps at the slow corner, 7 ps later
than for the base. Hold at the inputs is held at a minimum input delay of
0 ps, as in the base; no path of the speed grade has less than +10.0 ps of
hold slack at the fast corner (run r34).

The speed grade draws 79.7 mW on the workload at the typical corner (run
r34), of which 69.1 mW is the specification's SRAM estimate, and its static
drop is 1.10% on VDD and 0.99% on VSS at the M9 pins. A parent's drop to those
pins adds to it, so the parent keeps its share within the remaining 1.90% of
the 3% limit for the speed grade.

``make views`` also builds the speed grade's views, the same set as below,
into ``build/wfu_1g/views/``; their constraints are the speed grade's.

Compact derivative
------------------

The compact derivative ``wfu_compact`` is the same block, cell ``wfu``, in a
die of 214.94 x 176.87 um (38,016 um², 82% of the base's), with the base's
constraints, port budgets and pin sides. Its macros, pins and grid are its
own (the implementation plan, section Compact derivative), so its abstract
and views are not interchangeable with the base's. The eight units of a QEC
controller save 66,700 um² with it.

==================  ===============================================
Interface           Compact derivative (pin centres, um)
==================  ===============================================
ingest (143)        west edge, M4, y 48.2 to 82.3, in bit order
                    from the south, 0.24 um apart
correction (66)     east edge, M4, y 48.2 to 85.6, in bit order
                    from the south, 0.576 um apart
AHB-Lite, ``irq``,  north edge, M5, x 117.5 to 208.7
fabric clock and
reset
``core_clk``        north edge, M5, x 107.5
scan, core reset    north edge, M5, x 18.8 to 97.5
supplies            M9 block pins (VDD, VSS)
==================  ===============================================

The ingest order from the south is ``ing_data[0]`` to ``ing_data[127]``,
``ing_patch[0]`` to ``[3]``, ``ing_round[0]`` to ``[7]``, ``ing_last``,
``ing_valid`` and ``ing_ready``; the correction order is ``cor_data[0]`` to
``cor_data[63]``, ``cor_valid`` and ``cor_ready``. The bank row stands flush
with the north edge, so the north pins lie over it, and the parent must not
route on M5 to M7 across the block's north edge other than to those pins.

The port budgets are the base's: ingest inputs 611 ps (55%, the
specification's 45% being looser), ``ing_ready`` and the correction outputs
444 ps (40%), ``cor_ready``, reset and scan inputs 500 ps (45%), and
AHB-Lite and ``irq`` 1,000 ps each way.

==============================  ===========================  ===================
Core clock at the registers     Slow corner                  Fast corner
==============================  ===========================  ===================
mean insertion                  232 ps                       140 ps
range, registers and SRAM       234 to 262 ps                135 to 161 ps
clock pins
skew                            29 ps (28 ps with SRAMs)     26 ps
==============================  ===========================  ===================

The means and the register skew are the sign-off's figures of run r34, the
ranges the routed clock check's in the same run. The insertion is 1 ps below
the base's, so a parent that builds both balances each to its own figure
(232 ps and 233 ps at the slow corner).

The derivative draws 74.4 mW on the workload at the typical corner (run
r34), about as the base does. Its static drop is 0.83% on VDD and 0.81% on VSS at
the M9 pins, worst at the boundary banks, so the parent keeps its share
within the remaining 2.17% of the 3% limit. Its grid's straps stand at
other offsets than the base's, and its M9 block pins with them.

``make views`` builds the derivative's views, the same set as below, into
``build/wfu_compact/views/`` and copies the LEF and timing views into
``views/wfu_compact``.

Hand-off views
--------------

``make views`` builds the hand-off views of the four routed builds from the
repository, into ``build/wfu/views/`` (base), ``build/wfu_eco/views/`` (ECO),
``build/wfu_1g/views/`` (speed grade) and ``build/wfu_compact/views/``
(compact derivative). The abstract and the six timing views of each build
are also copied into ``views/wfu/``, ``views/wfu_eco/``, ``views/wfu_1g/``
and ``views/wfu_compact/``, which are committed. Each copy starts with a comment
line that names ``make views`` as its generator. The GDS, the netlist and the
parasitics stay build products.

=======================  ====================================================
View                     Contents
=======================  ====================================================
``wfu.gds``              the merged layout
``wfu.lef``              abstract: outline, pins, obstructions on the layers
                         that the block occupies
``wfu.v``                routed netlist
``wfu.spef``             parasitics extracted from the routed layout (the
                         kit has one rule set, so it serves every corner)
``wfu_func.sdc``,        the constraints of each mode without the driving
``wfu_shift.sdc``        cell
``wfu_MODE_CORNER.lib``  timing view of mode ``func`` or ``shift`` at the
                         ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF)
                         corner, library ``wfu_MODE_CORNER``
=======================  ====================================================

Each timing view is written in a session that has only its own mode and
corner loaded, because with several corners the fast view takes the slow
clock-to-output and hides hold misses at the parent. The constraints that
the views are written from leave out ``set_driving_cell``, which a timing
model would otherwise count into every input arc. The SRAMs have
typical-only views, so arcs through an SRAM are estimates. Every
clock-to-output arc is given twice: the group with ``sdf_cond`` holds the
early times and the other the late ones.

The views hold port checks and arcs counted from the block's clock pins, with
the block's clock tree inside them. A parent applies the port budgets,
clock uncertainty, its 5% derates and the exceptions below in its own
constraints, and times the block with propagated clocks. With ideal clocks
the timer adds the block's tree a second time from the clock tree path
groups of the view (about 200 ps at the slow corner).

=========================================  =======  ==========================================
Constraint                                 In view  View against the block
=========================================  =======  ==========================================
``set_max_delay -ignore_clock_latency``    no       The paths lie inside the block. Port
between ``core_clk`` and ``fab_clk``                paths that cross (``scan_en`` into fabric
                                                    registers, ``fab_rst_n`` into the core)
                                                    keep an ordinary check between the two
                                                    clocks, which is tighter. Their setup
                                                    check is written with ideal clocks, see
                                                    below.
``set_false_path -hold`` between the       no       tighter: the crossing ports keep a hold
clocks                                              check
``set_max_delay -from fab_rst_n -to        no       setup written with ideal clocks (equal
core_clk``                                          once the parent sets the same bound),
                                                    hold kept (tighter)
``set_max_delay -from core_rst_n``         no       setup written with ideal clocks (equal
                                                    once the parent sets the same bound)
``set_false_path -hold -from core_rst_n``  yes      equal: no hold check
``set_case_analysis 1 scan_en`` (shift)    yes      equal: ``scan_en`` has no arcs in the
                                                    shift views. The other arcs equal the
                                                    functional ones.
derates (5% cells and nets)                partly   The check arcs (setup, hold) hold the
                                                    block's derates. The delay arcs
                                                    (clock to output, input to output) do
                                                    not, and are looser by 5% until the
                                                    parent derates the block's instance as
                                                    every other cell.
clock uncertainty                          no       equal when the parent sets the block's
                                                    uncertainty on the same clocks, looser by
                                                    it otherwise
port delays, ``at_mean_arrival``,          no       The budgets belong to the parent's
``-reference_pin``                                  constraints. The views carry the clock
                                                    tree, so the parent counts each budget
                                                    from its own registers' clock arrival,
                                                    balanced to the block's mean insertion.
=========================================  =======  ==========================================

The model writer keeps false paths given with ``-from`` alone, case analysis
and the clocks, applies the derates to the check arcs only, and leaves out
every maximum delay and multicycle
path and every exception with ``-to`` or ``-through``. A setup check that the
constraints bound with ``set_max_delay -ignore_clock_latency`` then came out
with the capture clock's latency credited, looser than the block by about
230 ps at the slow corner for both resets and 57 ps for ``scan_en`` into the
fabric registers. The recipe therefore writes a second model with ideal clocks
in the same session and takes those three setup checks (``core_rst_n`` and
``fab_rst_n`` to ``core_clk``, ``scan_en`` to ``fab_clk``) from it. They then
hold the data path and the register's setup time without latency credit. This
is exact for a parent that sets the block's maximum delays on these ports,
and 33 ps tighter for one that times them against ``core_clk`` with the
block's uncertainty.

Correlation of the views
~~~~~~~~~~~~~~~~~~~~~~~~

``make views-correlation`` times the boundary of each build twice, for both
modes at the three corners. The block side reads the routed netlist with its
extracted parasitics and the mode's view constraints. The view side puts the
timing view into a parent netlist whose ports are the block's, with the
block's clocks, uncertainty, global derates, loads and exceptions, and with
each port budget counted from the parent's clock port. A budget that the
block counts from a reference register's clock arrival is moved by that
arrival (late for maximum delays, early for minimum ones), as a parent does
whose registers are balanced to the block's insertion. Both sides report the
worst setup and hold slack of each port group. The three spliced setup
checks (``scan_en`` to ``fab_clk``, ``core_rst_n`` and ``fab_rst_n`` to
``core_clk``) have rows of their own and are left out of their groups. Ports
that reach no register (the unread bits) and ports held by case analysis are
left out on both sides. A missing file, a session that stops or a row without
a slack fails the check.

=============================  ==========  ===========================================
Difference, view minus block   Bound       Mechanism
=============================  ==========  ===========================================
tighter, a check that the      5 ps        The model's own arcs. Measured up to
model writes                               0.79 ps (run r34).
tighter, a spliced             19 ps       The ideal-clock model looks the capture
ideal-clock check                          register's setup time up at a clock slew of
                                           zero, the block at the slew of its tree.
                                           The flops' tables give up to 18.70 ps
                                           between zero and the runs' largest
                                           clock-pin slew (46.83 ps at the slow
                                           corner). ``make views-correlation``
                                           derives this again from each run's slews
                                           and fails if it exceeds the bound.
                                           Measured up to 14.32 ps.
looser, any row                0.3 ps      A looser view hides a miss from the parent.
                                           Measured up to 0.22 ps.
=============================  ==========  ===========================================

Ideal clocks on the block side, with the parent's numeric port delays,
reproduce each spliced figure to 0.02 ps, so the bound covers the whole
difference. The views are written with the layout tool's joint-input
treatment off (tools/README.rst), because the sign-off's timer takes the
inputs of a gate that one net drives one at a time. With it on, cells whose
inputs share a net were up to 3.5 ps slower each, and the AHB-Lite
address-phase inputs read up to 7.4 ps tighter (run r27).

In shift mode the timer passes no clock edge through a clock gate whose SE
pin is held at 1, so the registers behind the gates would be untimed on the
block side. The block side therefore holds the flops' SE pins at the mode's
value and leaves the gates' SE pins free.

Every row of the 24 runs agreed in run r34. The differences over all
builds, modes and corners, in ps:

=====================  ================  ================
Row                    Setup             Hold
=====================  ================  ================
ingest                 -0.02 to +0.08    -0.08 to +0.17
``ing_ready``          -0.56 to +0.22    -0.29 to +0.12
correction             -0.79 to +0.10    -0.06 to +0.08
AHB-Lite               -0.09 to +0.04    -0.05 to +0.02
``irq``                -0.19 to +0.04    -0.22 to +0.01
scan                   +0.00 to +0.14    -0.06 to +0.03
resets                 -0.15 to +0.08    -0.04 to +0.04
spliced ``core_rst_n``  -12.42 to -3.06   none
spliced ``fab_rst_n``   -14.32 to -4.34   none
spliced ``scan_en``     -7.10 to -1.21    none
=====================  ================  ================

The check runs at the views' own condition, with no input transition at the
ports. A probe with 30 ps at every input, between two index points of the
model, read six rows more than 0.3 ps looser on the layouts of run r34, all
on scan ports: the speed grade's in functional mode, up to 0.35 ps at the
slow corner, and the other three levels' in shift mode at the fast corner,
0.33 ps. A parent that drives the ports with a real slew should allow about
0.4 ps of optimism in the views.

``make views-correlation-selftest`` reads the base's fast functional view in
place of its slow one and must fail on that run. It then sets one view
figure of the base's slow functional run against the block's and must fail
on each bound: a group 5.1 ps tighter, a group and a spliced check 0.4 ps
looser, and a spliced check 19.1 ps tighter. The bound's derivation must
fail at 10 ps.

Clock-tree cells
~~~~~~~~~~~~~~~~

The kit's clock inverters (``CKINVDC*``) belong to the clock tree. On a data
net such a cell has a high input capacitance, and it can mislead a trace
that stops at clock cells. The flow puts them on the don't-use list, and
``make clock-cells-check`` holds every layout to none on data nets. The
layouts of run r34 have none (the layouts of release 1.4 carried 37 in the
compact derivative and one in the speed grade, placed by signal repair).

Nakara-WFU implementation plan
==============================

The WFU is one flat ASAP7 block, ``wfu``, with a 900 MHz core clock, a
500 MHz fabric clock for its AHB-Lite slave, about 50,000 cells and 16 SRAM
macros. It decodes one stabilizer basis of eight distance-15 patches with
four match engines. The ports and registers are specified in
:doc:`interface`, the engine in :doc:`engine`, the datapath in
:doc:`datapath` and the control block in :doc:`registers`.

A flat block was chosen over hardened engines because the crossbar, the bank
row and the five-cycle bank-to-engine path cross every engine. At 50,000
cells and 16 macros the flat flow fits one machine.

Rates and sizes
---------------

A distance-15 patch has 112 stabilizers of one basis, so a round carries 112
detection bits in a 128-bit word. The aggregator delivers one round per patch
per microsecond. Eight patches give eight beats per microsecond, one beat
every 112.5 core cycles on average.

=====================================  ===========  ===================================
Quantity                               Value        Derivation
=====================================  ===========  ===================================
windows per patch per 45 us            2            one source and one sink
windows for eight patches per 45 us    16
window capacity of four engines        135          45 us / 1.333 us x 4
engine budget per window               1,200 cyc    1.333 us at 900 MHz
worst window (32 entries)              about 980    fetch 185, sweeps 624, writes 100,
                                                    plus dispatch and seeds
defect rate at which a source window   0.6 %        32 / (45 x 112) per detector
holds 32 defects                                    and round
syndrome history per patch             240 rounds   16 segments of 15 rounds
wait of a closing window after the     5.5 us       2 x 974 + 2 x 992 + 1,025 cycles:
streams of all eight patches end                    last sources and sinks behind four
together                                            engines each, then the closing
streams kept per patch                 7            the seventh later stream starts at
                                                    least 6 us after the last round
=====================================  ===========  ===================================

Above about 0.6% detection events per detector per round, overflow becomes
ordinary. The engine then decodes the first 32 entries of each window and
flags the window.

``NUM_ENGINES`` (in ``rtl/wfu_pkg.sv``) is the sizing parameter: planned 4,
accepted 3 to 5, with ``2 * NUM_ENGINES`` patches served. Only 4 keeps the 16
macros.

The planned size is 50,000 cells, and the specification's limits set
``cells`` to that figure. The sign-off's size check allows synthesis up to
1.5 times the setting, 75,000 cells. Synthesis at ``NUM_ENGINES`` = 4 gives
54,407 cells (run r34).

Memories
--------

=====================  ===================  =====  ===========================================
Macro                  Wrapper              Count  Use
=====================  ===================  =====  ===========================================
``fakeram_256x128``    ``wfu_syndrome_bank``  8    two segments of all eight patches each
``fakeram_256x64``     ``wfu_match_bank``     4    records of one engine, 7 window slots of 33
``fakeram7_256x32``    ``wfu_boundary_bank``  4    export slots of two patches
=====================  ===================  =====  ===========================================

Segment ``s`` of patch ``p`` lives in bank ``s mod 8``, half
``(s / 8) mod 2``, row ``half * 128 + p * 15 + (round mod 15)``, with ``s``
and the round taken from the internal count modulo 240. Each syndrome bank
holds 240 of its 256 rows. Every engine reads every bank, because the bank is
the segment modulo 8.

The fakeram views are typical only. Timing through them carries a 10% derate
and every figure that rests on them is an estimate. The kit's simulation
model ORs writes into the old word, so the project's own models in
``sim/`` replace it.

Clocks and modes
----------------

=========  ==============  =====================  ========================  ================
Clock      Port            Period (func, shift)   Uncertainty setup, hold   Domain
=========  ==============  =====================  ========================  ================
core       ``core_clk``    1.111 ns, 10 ns        33 ps, 8 ps               all but control
fabric     ``fab_clk``     2.0 ns, 10 ns          60 ps, 8 ps               AHB-Lite, irq
=========  ==============  =====================  ========================  ================

The clocks are asynchronous. Every crossing passes a two-register
synchronizer or is data held stable under a synchronized level, and is
bounded in the constraints by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. Mode ``func`` leaves ``scan_en`` free, so the
flow repairs hold on the shift paths too. Mode ``shift`` runs both clocks at
10 ns and holds ``scan_en`` high.

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% derates on cells and nets, early and late.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The time left
inside the block at the slow corner is the period less the uncertainty and
the port delay.

====================  ==========  ============  ===========  ===================
Ports                 Clock       Port delay    Inside       Register
====================  ==========  ============  ===========  ===================
ingest inputs         core        611 ps (55%)  467 ps       pin register
``ing_ready``         core        444 ps (40%)  634 ps       output register
``cor_ready``         core        500 ps (45%)  578 ps       output load enable
``cor_valid``, data   core        444 ps (40%)  634 ps       output register
AHB-Lite, ``irq``     fabric      1,000 ps      940 ps       slave registers
====================  ==========  ============  ===========  ===================

The specification's base ingest budget is 500 ps (45%). The base revision is
closed to the ECO budget of 611 ps (55%) on the west edge, which the
sign-off allows because it is tighter, so the ECO changes nothing there.
After the ECO, ``cor_valid`` and ``cor_data`` get 555 ps (50%), which leaves
523 ps from the output registers to pins about 140 to 200 um away on the
south edge, and ``cor_ready`` runs about 200 um from the south pins to the
output registers' enables (about 300 ps against 578).

Registers on port paths must be clocked within 5% of the period (55.6 ps)
of the mean arrival at every corner, the sign-off's rule for ASAP7.

Floorplan
---------

The core is a rectangle of 1.6:1, wider than tall, sized so that the
standard cells after the scan swap plus the macros fill 53% of it at the
floorplan stage. The outline was fixed at RTL freeze from the measured area
and is set in the flow settings as die and core coordinates in um.

=======  ===========================  ================  ==========
Outline  Coordinates                  Size              Area
=======  ===========================  ================  ==========
die      (0, 0) to (271.02, 171.02)   271.02 x 171.02   46,350 um²
core     (2.16, 2.16) to              266.70 x 166.70   44,459 um²
         (268.86, 168.86)
=======  ===========================  ================  ==========

The rows fill 266.65 x 166.59 um of the core. The margin of 2.16 um around
the core holds the pins.

==================  ==========================================  ==============================================
Region              Place                                       Contents
==================  ==========================================  ==============================================
bank row            north, inset 8 um, x about 4 to 198         eight syndrome banks as four mirrored pairs,
                                                                pins facing a 15 um channel in each pair
crossbar band       under the bank row, about 16 um             four 128-bit read buses east-west on M4 and
                                                                M6 with the select trees
engines             centre, under the crossbar band             engines 0 to 3, west to east
boundary banks      south-west, on the south edge               two mirrored pairs
matching banks      north-east, stacked                         two mirrored pairs, pins facing down
commit and control  east, under the matching banks              output registers near the east pins, AHB-Lite
                                                                slave and crossings near the north-east pins
ingest              west, middle                                input registers at the pins
ECO corridor        south edge, east half                       no macros, low placement density
==================  ==========================================  ==============================================

Macro pins are on M4 along the left edge of each macro, read data on the
lower half and clock, address and enables at the top. Banks are mirrored
(R0 and MY), never rotated. A macro is either flush with the core edge or at
least 15 um from it and from other macros, because rows under 14 um beside a
macro get no taps. Halos are thin so that taps, hold buffers and the SRAM
clock leaf buffers sit in the channels. Macros obstruct M1 to M4 only.

Pins: ingest on the west edge, the correction stream on the east edge, and
AHB-Lite, ``irq``, clocks, resets and scan on the north edge, with
``core_clk`` in the middle of it.

Power grid
----------

Signals use M1 to M7. M8 and M9 carry power only. M1 and M2 rails follow
the rows, M5 straps cross the macros' M4 supply stripes, M6 and M7 straps
run at low density, and a mesh on M8 and M9 brings the supply down from the
M9 block pins, which are the feed points.

Static drop must stay within 3% of the supply per rail at the typical
corner (21 mV at 0.7 V). The fakeram Liberty charges about 2.5 mW per macro
with an ungated clock at 900 MHz. The sign-off adds the specification's
macro powers (2.0, 1.2 and 0.8 mW) on top, so the grid is sized for about
4.5, 3.7 and 3.3 mW per macro and about 80 mW in total. If that cannot hold
3%, each SRAM's clock is gated by its chip enable.

Clock tree
----------

The core tree is rooted at ``core_clk`` in the middle of the north edge and
enters through a bank channel. Clock buffers are LVT, with SLVT where
insertion needs it and within the Vt share. The wire is estimated on M5, and
trunks use double spacing. They keep the least width, because the kit's
width tables allow no double width on M4 (0.024 or 0.12 um only), and the
router wrote such wires back at the least width without the spacing. Each
engine has one clock gate at its centre, and gated branches are balanced
with the free ones.

The SRAM clock pins are taken off the tree before it is built, because the
tree builder would put them on a macro tree of their own, clocked well ahead
of the registers. After the tree, each SRAM gets a clock buffer beside its
pin. The buffers near one ungated leaf buffer share a root buffer, which
twins that leaf buffer's driver and hangs on the net above it, so the SRAMs
stand at the same depth as the register leaves. Root and SRAM buffers are
sized so that each SRAM pin's arrival comes nearest the mean register
arrival, which keeps the 50 ps of SRAM input hold to a few buffers. The SRAM
clock pin takes 25 fF, about twice a register leaf's whole load. Hung
directly on a register leaf, as first planned, it stretched the leaves near
the syndrome banks by up to 70 um and broke the clock slew limit (runs r03
and r05).

===========================  ==========  ============================
Figure                       Target      Specification's limit
===========================  ==========  ============================
core insertion delay         300 ps      350 ps
core skew                    50 ps       80 ps
clock slew, typical corner   60 ps       60 ps
===========================  ==========  ============================

Scan and clock gating
---------------------

Every flop is swapped for SDFH after the floorplan. SDFH has only QN, so the
chains invert. Seventeen chains are stitched by location after the first
global placement: 0 to 15 on ``core_clk`` and 16 on ``fab_clk``. No chain
ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree, and the
clock gates pass the clock whenever it is high.

Vt mix
------

Synthesis maps to LVT and RVT. SLVT is used only by timing repair and for
clock buffers, and is held to at most 25% of the cells.

RTL freeze
----------

The RTL was frozen at commit 4380b7b, with the outline above, and stands as
of commit 330abb3 after the changes that the release notes list. The whole sign-off runs r03 to r06 on the full-size block called for no RTL
change. Their misses were in the layout flow (the SRAM clock hookup, a scan
chain that ended on a synchronizer, clock slew) and in the sign-off
configuration, and every review finding had landed. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it.

ECO revision
------------

After the base revision is routed, the top level moves the correction stream
(``cor_valid``, ``cor_ready`` and ``cor_data[63:0]``) to the east half of the
south edge, because the Pauli-frame unit is placed below the block, and the
two ECO budgets apply. The ECO is a script on the routed base database and
changes nothing of the RTL, the base constraints or the base scripts. Both
revisions are delivered and meet the same limits.

=================================  =============================  ==============================
Item                               Base revision                  ECO revision
=================================  =============================  ==============================
correction pins                    east edge, M4, y 66.3 to       south edge, M5, x 135.51 to
                                   72.6 um                        267.02 um, 2.02 um apart
pin order, west to east            as the pin placer chose        ``cor_data[0]`` to
                                                                  ``cor_data[63]``,
                                                                  ``cor_valid``, ``cor_ready``
ingest input delay                 611 ps (55%)                   611 ps (55%), unchanged
correction output delay            444 ps (40%)                   555 ps (50%)
``cor_ready`` input delay          500 ps (45%)                   500 ps (45%)
=================================  =============================  ==============================

The base revision is already closed at the ECO ingest budget, so the ECO
constraints differ from the base ones only in the correction output delay.
The new pins start at the die's midpoint and end one pin clearance (4 um)
short of the south-east corner, on M5 tracks. A pin that would lie within
0.2 um of a core-grid M5 strap moves east by whole tracks until it is clear,
so that its wire can leave the edge straight. No pin moves by more than a
fraction of the pitch, so the bit order holds. The boundary banks and their
pins lie west of x = 81 um, and the supply pins are on M9 over the core, so
no pin shape of either is near the new pins. The base order on the east
edge was the pin placer's, not the bit order, so no order is kept from it.

Repeaters
~~~~~~~~~

Each output bit leaves its register through an inverter and a port buffer
(BUFx2, RVT for the data and LVT for ``cor_valid``) near the old pins at x = 247 to 268 um, y = 66 to 72 um. The
port buffer stays in place and now drives a route of 70 to 205 um down to
the corridor and west along it to the new pin. The repeaters are sized and
spaced by the method of "Repeater insertion on a long wire": section 2
inserts one buffer, compares sizes and keeps the faster, and section 3
asks for the number and places of repeaters that minimize the delay between
fixed endpoints, found analytically before any trial. The formulas below
are this plan's solution of that problem. The wire and cell figures below are from the kit's RC
table (M4 and M5) and its slow-corner Liberty, with the delay taken as
``d0 + R (C_wire + C_load)`` for a cell and as the Elmore delay for a wire.

==========================  ========================================
Figure                      Value
==========================  ========================================
wire resistance ``r``       0.020 kOhm/um
wire capacitance ``c``      0.18 fF/um
port buffer, BUFx2 RVT      R = 3.22 kOhm, d0 = 26.3 ps, C = 0.51 fF
repeater, BUFx4f LVT        R = 1.29 kOhm, d0 = 19.5 ps, C = 0.98 fF
port load                   5 fF (the specification's)
==========================  ========================================

Equal repeaters of drive ``R`` and input ``C`` are best spaced at
``l = sqrt(2 (d0 + R C) / (r c))``, which is 107 um for BUFx4f. A route of
length ``L`` is best cut into ``L / l`` segments, so the routes of 70 to
205 um take at most one repeater each. Between a driver of resistance
``Rd`` and a load ``CL``, one repeater is best placed at
``x = L/2 + (R - Rd) / 2r + (CL - C) / 2c`` from the driver, which is
``L/2 - 37.1 um`` here. For the longest route (205 um) that is 65 um from
the port buffer, at the foot of its drop into the corridor.

=========================  =====================  =============
Longest route, 205 um      Repeater place         Estimate
=========================  =====================  =============
no repeater                                       257 ps
BUFx2 LVT                  98 um from the driver  217 ps
BUFx4f LVT                 65 um                  183 ps
BUFx6f LVT                 54 um                  170 ps
=========================  =====================  =============

BUFx4f is chosen. BUFx6f gains 13 ps more on a path with over 150 ps of
slack, with 25% more area and 18% more input load, and its best place lies
above the corridor. For each output bit the script computes both estimates from the
placed positions. It inserts a repeater where one gains at least 10 ps,
placed at ``x`` along the route (down from the port buffer, then west), but
never above the corridor's top row, since a place in the placed logic would
move neighbouring cells. A repeater held at the corridor's edge costs a few
ps against the optimum, because the delay is flat near it.

``cor_ready`` enters at the east end of the new pins and runs about 95 um to
its first cell, a hold buffer (BUFx4, RVT) ahead of the input buffer beside
the output registers' load enables (x = 245 um, y = 75 um), driven by the
specification's BUFx4. The estimate adds about
40 ps against 578 ps inside the block, and a repeater would gain nothing,
so none is added.

Timing
~~~~~~

Slacks at the slow corner on the routed base database with the ECO
constraints and the pins still on the east edge, and on the ECO revision,
both from the ECO step's own extraction (``make eco-revision``, on the
layout of commit edb9c4f):

=====================  ================  ==============  ==================
Path                   Budget            Base pins       ECO revision
=====================  ================  ==============  ==================
``cor_data``           555 ps (50%)      +251 to +317    +209 to +296
``cor_valid``          555 ps (50%)      +115 ps         +97 ps
``cor_ready``          500 ps (45%)      +141 ps         +117 ps
ingest inputs          611 ps (55%)      +91 ps          +91 ps
=====================  ================  ==============  ==================

Before the run the estimate was above +150 ps for ``cor_data``, about
+70 ps for ``cor_valid`` and about +105 ps for ``cor_ready``.

``cor_valid`` is the tightest, because the valid bit is gated by the core
reset state after its register. Its pin sits at the east end, nearest its
port buffer. Hold at the moved ports only gains from the longer wires.

Holding the rest still
~~~~~~~~~~~~~~~~~~~~~~

No placement or legalization step runs on the existing cells, so no clock
cell, flop, SRAM or logic cell can move. The base filled every free site
with decap and filler cells, so each repeater takes the nearest run of
them in a corridor row that is wide enough. The script removes the decaps
and fillers under the repeater, places it on a legal site in the row's
orientation, and fills the leftover sites with filler cells of their own
prefix. New decaps are not placed after routing, because their M1 shapes
could meet routed wires. The run fails if a new filler lies outside the
sites that the repeaters freed, or if ``check_placement`` finds a fault. The clock nets, their drivers and
sinks, and every clock cell's master, place and orientation are recorded
before and after and compared.

Routing is incremental. The 66 moved nets lose their wires, the repeaters'
new nets are added, and global routing and detailed routing run on those
nets only. A net that the detailed router stops on (a pin without an access
point) loses its wires too and is routed again, and is counted as rerouted.
The database is then extracted, timed at the slow and fast corners, and
written with its DEF and GDS.

================================  =================  ===========================
Rule                              Limit              Planned
================================  =================  ===========================
clock cells added, resized, moved none               none
flops added                       none               none
flops moved                       none expected      none
cells added or resized            2,000              about 52 repeaters and the
                                                     fillers of their gaps
placed cells moved                1% of the base's   none
                                  placed cells
SRAMs                             untouched          untouched
================================  =================  ===========================

The 1% counts the base's placed standard cells without fillers, decaps and
taps (60,082 in run r06), so 600 cells.

Speed grade at 1 GHz
--------------------

A faster speed grade of the same block, level ``wfu_1g``, runs the core clock
at 1.000 ns at the slow corner (SS, 0.63 V, 100 C, 5% OCV). It is closed by
implementation alone: the RTL as frozen at commit 4380b7b, the outline, the
macro placement, the power grid and the base revision's pin map stay as they
are, and every other target stands as for the base. Its own constraints
differ from the base's only in the core period; every port budget is the same
share of the shorter period (ingest inputs 55%, 550 ps; correction and
``ing_ready`` outputs 40%, 400 ps; ``cor_ready``, reset and scan inputs 45%,
450 ps), and the crossing bounds, which are one core period, become 1,000 ps.
The fabric clock and the shift mode are unchanged.

A new synthesis means a new placement, scan stitch, tree and routing, so
every figure of the base that this section leans on (hold, port skew, IR
drop, SRAM input hold, the cells on each path) is measured again on the speed
grade's own layout; the figures of the base below are the starting point
only.

The cycle
~~~~~~~~~

A register-to-register path at the slow corner, from the nine worst paths of
the routed base at 1.000 ns (run r10):

===================================  ============  =======================================
Item                                 ps            Source
===================================  ============  =======================================
period                               1,000
setup uncertainty                    -33           the specification
clock term: launch late, capture     -7 to -26     5% early and late below the common
early, less reconvergence credit                   point; 230 to 250 ps of insertion
clock-to-QN, SDFHx1 RVT              -112 to -136  at 3.6 to 7.3 fF; LVT is about 25% and
                                                   SLVT about 40% faster
setup, SDFHx1/x2 RVT                 -16 to -35    grows with the slew at D
logic and wire, late derate on       772 to 817    derated by 5%
===================================  ============  =======================================

At 1.111 ns the same paths have 111 ps more. The worst paths of the base
carry 790 to 890 ps of derated logic, so they need 2.9% (scheduler) to 7.8%
(engine 2's matcher) less.

The routed base at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed base database, timed with the speed grade's constraints on its own
extraction at the slow corner (``make wfu_1g-probe-base``, run r10), has 55
failing endpoints, a worst slack of -68.9 ps and a total of -837.8 ps. The
same extraction gives the base +42.1 ps at 1.111 ns, where the sign-off
reads +58.5 ps, so this extraction is about 16 ps more pessimistic than the
sign-off's. Hold at the fast corner is +7.5 ps.

=======================  =========  ========  =========
Unit                     Endpoints  WNS, ps   TNS, ps
=======================  =========  ========  =========
engine 2, matcher        12         -68.9     -178.8
engine 1, matcher        12         -61.4     -147.7
commit                   2          -61.0     -116.1
engine 3, matcher        5          -37.4     -86.6
engine 0, matcher        16         -34.1     -148.5
engine 0, extract        2          -30.5     -36.9
engine 3, record writer  2          -26.0     -32.4
scheduler                1          -25.4     -25.4
engine 1, defect list    3          -24.4     -65.4
total                    55                   -837.8
=======================  =========  ========  =========

The worst paths, read in full:

- Matcher, nearest-lane search (10 endpoints, ``nearest_partner``, TNS
  -413 ps, worst -68.9 ps). From ``lane_far`` and ``lane_distance``: an OR of
  the 32 reach bits for each of seven distances, the smallest distance
  reached, a 3-bit equality on every lane, and the lowest matching lane
  index. 17 to 21 cells, nearly all x1 RVT and LVT, among them a chain of six
  to nine AO331 and OA331 gates of 40 to 70 ps each: the synthesis at
  1.111 ns built the lowest-index pick as a ripple chain. Net delay is small
  (loads of 0.5 to 1.5 fF), but in engine 3 an AO331x1 LVT drives a BUFx3
  SLVT with 26 loads (31 fF, 70 ps), where a BUFx6f gains about 23 ps by its
  tables; that stage is already SLVT, so only sizing helps there.
- Matcher, matched-flag update (33 endpoints, ``matched``, TNS -135.5 ps,
  worst -13.5 ps). From the record writer's ``read_t`` and the engine's
  ``commit_high`` and ``commit_low`` through the partner read, the mutual
  compare and the write-enable decode of the 32 flags. These are 60% of the
  failing endpoints, each only a few ps short.
- Matcher, ``broadcast_t`` (2 endpoints, -13.1 ps), from the sweep's next
  entry.
- Commit (2). From ``state_q`` to ``last_q`` and ``picked_entry_q``: a chain
  of 12 OA331x1 RVT gates of 44 to 55 ps, the priority pick of the next entry
  to commit, again as a ripple.
- Scheduler (1). From ``sel_kind_q`` (already an SDFHx3 SLVT) through a
  BUFx6f with 29 loads and a ripple-carry adder of six FAx1 RVT and two MAJx2
  to ``dispatch``.
- Extract (2) and defect list (3). From ``head_row`` through an AND tree into
  weak drivers: in the extract path an OA21x2 that drives 17.8 fF in 100 ps
  and an INVx1 that drives 7.7 fF in 104 ps, in the defect-list path an OR3x2
  that drives 11.5 fF in 104 ps.
- Record writer (2). From the matcher's ``sweep_next`` to ``read_t``, 23
  cells of x1 logic.

None of these is a loop that only an RTL change can cut: each is one cycle of
combinational logic that the synthesis built for 1.111 ns as chains and weak
cells.

Levers and their costs
~~~~~~~~~~~~~~~~~~~~~~

1. Synthesis at the new period. The synthesis builds for the constraints'
   clock; at 1.000 ns it is expected to build the lowest-index picks and the
   adder as trees rather than ripples, and to size the matched-flag decode
   for the shorter cycle, for a few percent more area.
2. Vt. The routed base has 1,510 SLVT cells among 60,082 (2.5%), 3,156 LVT
   and 55,416 RVT, against the limit of 25% SLVT. The rule is the repair's
   own: the setup repair, after the clock tree and after global routing, swaps
   a cell to LVT or SLVT only on a path that misses the margin, and only
   where a swap gains more than a size change (the repair's Vt swap, which
   the base flow already allows; it swapped 154 scan flops to LVT and 106 to
   SLVT in the base). No cell off a failing path changes Vt, and the share is
   measured by ``make vt-check``. Leakage is small: at the typical corner an
   OA331x1 leaks 0.14 nW in RVT, 1.3 nW in LVT and 13 nW in SLVT, so each
   thousand cells taken from RVT to SLVT add about 13 uW (about 80 uW at the
   slow corner). The real power cost is the clock: the workload's 73.5 mW at
   1.111 ns scales to about 82 mW at 1.000 ns, and the IR drop from 1.02% to
   about 1.13%, within 3%.
3. Sizing and placement. The repair upsizes the weak drivers of the extract
   and defect-list paths and sizes or splits the matcher's broadcast nets.
   The matcher's paths are made of cells, not wires, so the engines'
   placement density and grouping are kept as in the base (``PLACE_DENSITY``
   0.62); the SRAM read and write paths keep +590 and +426 ps at 1.000 ns
   (estimates, since the SRAM views are typical only) and are not planned to
   change.
4. Clock. The tree is built as in the base. No skew is used on purpose in
   attempt 1. The setup repair may change a clock buffer on a near miss;
   insertion and skew over all registers and the SRAM clock pins are
   measured at both corners by ``make clock-check`` and held to the
   specification's 350 ps and 80 ps, and the sign-off's port skew to 5% of
   the period (50 ps).
5. Hold at the fast corner. A flop taken from RVT to LVT or SLVT loses about
   10 or 17 ps of hold at the fast corner on every path it launches,
   including its own shift path to the next flop's SI pin; on the base, 369
   hold endpoints are under 18 ps, 345 of them SI pins, and the worst is a
   core-clock shift path (+7.5 ps), not ``scan_in[16]`` (+7.8 ps). Hold is
   repaired at both corners with the base's 10 ps margin after the tree and
   the 3 ps margin of the routed repair stage, by delay buffers at the
   failing pin, which for a shift path is the SI pin, off the functional
   path; sizing for hold is done only where setup slack allows. The SRAM
   inputs have +15.5 ps of hold at the fast corner on the base (a flat 50 ps
   hold from the typical view), and the SRAM clock buffers are sized against
   the slow corner's mean arrival; the sign-off's hold check at the fast
   corner covers every SRAM input pin.

Attempts
~~~~~~~~

Each attempt is judged at placement and global route, and routed in detail
only with no overflow and setup within the global-route floor. Global-route
timing reads lower than the routed extraction here (+33.5 ps against
+42.1 ps on the base), and the sign-off higher again (+58.5 ps).

1. Synthesis at 1.000 ns and the base flow's repair with the speed grade's
   constraints (levers 1 to 3).
2. Should paths still miss, the capture registers of the nearest-lane search
   and the commit pick get later clocks on purpose: ``insert_buffer
   -load_pins`` on their leaf nets after the tree, stated here with the
   amount, within the 80 ps skew and the 50 ps port skew (their registers
   are not on port paths), and counted by ``make clock-check``.
3. Should paths still miss after that, scripted sizing and fanout splitting
   of the matcher's broadcast and reach nets, and SLVT on the cells of the
   paths that still fail, by a list that the script writes with each cell's
   gain, capped at 25% of the cells.

If 1.000 ns is missed after three such attempts, the miss is listed in
``signoff/pending`` with its best figures, and the cause of each path that
stays is written here. An RTL change (for example a pipeline stage in the
matcher's nearest-lane search) would be a job of its own.

Result
~~~~~~

Attempt 1 met 1.000 ns; attempts 2 and 3 were not needed. The speed grade
signs off with +27.1 ps of setup at the slow corner and +9.2 ps of hold at
the fast corner (run r13), with 3.8% SLVT, insertion of 239 ps and skew of
34 ps over the registers (33 ps with the SRAM clock pins), and 78.5 mW on
the workload. What the plan expected and what came:

- The synthesis at 1.000 ns did not build the lowest-index picks as trees:
  they stay chains, shorter and in LVT, and each gate takes about 40 ps
  where the base's took 44 to 71 ps. The commit pick (+27.1 ps) and the
  nearest-lane search are still the worst paths; the matched-flag update,
  the scheduler's adder and the extract paths have more margin.
- The repair after the tree changed the Vt of 10,299 cells (the base
  6,618), and the routed layout has 2,303 SLVT cells (3.8%) and 4,770 LVT
  (7.8%). Leakage is 2.1 mW of the 78.5 mW.
- Hold did not get thinner: +9.2 ps at sign-off on a shift path into an SI
  pin, +11.6 ps at ``scan_in[16]`` on the flow's extraction.
- The plan missed one hazard: with the base's pin map placed at the
  floorplan, the stock flow skips the global placement ahead of the pin
  placer, and the scan chains were stitched on unplaced cells. The pins now
  go in at the pin placer's step, after that placement and the stitch, and
  the crossbar band reaches 8 um further down, which cleared the last three
  overflowing gcell edges (run r12).

Compact derivative
------------------

The compact derivative, level ``wfu_compact``, is the same block in a die of
at most 38,150 um², because the QEC controller carries eight of these units
and the base leaves its core about half empty. It keeps the frozen RTL, the
base constraints, the clocks, the port budgets, the pin sides and every
other target of the specification. Its outline, macro places, pin map and
grid offsets are its own: 65% starting utilization in a core of 1.2:1 to
1.6:1, wider than tall, in place of the base's 53% at 1.6:1. No ECO revision
is planned for it.

Outline
~~~~~~~

The base's floorplan check measures the cells after the scan swap and the
macros at 53.2% of the base core (266.65 x 166.59 um), which is 23,632 um²:
15,449 um² of macros and 8,183 um² of cells. At 65% that needs a core of
36,357 um².

The macros set the ratio. Two stacked syndrome banks (168.1 um) would fill
the whole height of any core of this area in the range (174.1 um at 1.2:1),
so the eight stay in one row of four mirrored pairs, 193.76 um wide. The
base's matching-bank stack beside that row would need a core 257 um wide,
so the matching banks move to the south edge beside the boundary banks. The
height between the bank row and the south banks is what the crossbar band
and the engines get, and it shrinks as the ratio grows, so the least ratio
is taken. It is 1.22:1 rather than 1.20:1, so that the rows' rounding keeps
it inside the range and the east strip beside the row stays wider than
15 um.

=======  ============================  ================  ==========
Outline  Coordinates                   Size              Area
=======  ============================  ================  ==========
die      (0, 0) to (214.94, 176.87)    214.94 x 176.87   38,016 um²
core     (2.16, 2.16) to               210.60 x 172.53   36,336 um²
         (212.76, 174.69)              639 rows
=======  ============================  ================  ==========

The die is 82% of the base's, with the base's 2.16 um margin for the pins,
and 134 um² under the goal.

Macros and regions
~~~~~~~~~~~~~~~~~~

The base's macro rules stand: banks are mirrored (R0 and MY), never rotated,
pins face a 15 um channel in each pair, and a macro is flush with the core
edge or at least 15 um from it and from other macros. Unlike the base, the
bank row is flush with the north edge and the boundary banks with the west
edge. The base's 8 um strip above the row and 15 um column beside the
boundary banks cost 2,315 um², and with them the engines overflowed their
strip (see Attempts).

==================  ==============================================  ==============================
Region              Place (core coordinates, um)                    Contents
==================  ==============================================  ==============================
bank row            x 2.16 to 195.92, y 90.67 to 174.67             syndrome banks 0 to 7, four
                                                                    mirrored pairs, flush north
                                                                    and west
east strip          x 195.92 to 212.76, y 90.67 to 174.69           commit unit, AHB-Lite slave
crossbar band       x 50.60 to 147.48, y 74.67 to 90.67, 45%        select trees, read registers
engine strip        y 44.16 to 74.67, the full width                engines and scheduler
boundary banks      x 2.16 to 65.60, on the south edge              two mirrored pairs, flush west
south gap           x 65.60 to 115.88, y 2.16 to 44.16              engine logic
matching banks      x 115.88 to 212.76, on the south edge           two mirrored pairs, flush east
==================  ==============================================  ==============================

The data flows from the ingest registers into the bank row, from the banks'
read pins in the channels down through the crossbar band to the engines,
from the engines down to the boundary banks (exports and seeds) and the
matching banks (records), and from the matching banks up through the commit
unit to the correction pins on the east edge above them. The south banks'
channels keep 45% density, as the base's boundary channels do, because the
buses of two banks leave each channel upward. The base also kept 8 um above
its boundary channels at 45%; here that strip is the engine strip, which
needs its full density.

No region holds an engine: the placer sets them, and in run r24 engine 0
stands in the south gap (centre at x 96, y 29 um), engines 3 and 1 in the
west half of the strip and engine 2 in its east half. Engine 0 and engine 2
sit near their matching banks, but engines 1 and 3 reach theirs across 115
and 140 um of the strip. Their record paths met timing with margin (the
worst setup path at sign-off is in engine 2's matcher), so no region was
added.

The free area outside the macros is 20,887 um², which the 8,516 um² of the
base's placed cells fill to 41%. The engines (3,875 um²) and the crossbar
with the bank wrappers (1,070 um²) are the bulk. They share the 46.5 um
between the bank row and the south banks (9,800 um²), the south gap (2,110
um²), the south channels and the bank channels.

Crossbar routing
~~~~~~~~~~~~~~~~

The row crossbar carries four 128-bit read buses, 512 bits east to west under
the bank row, with the select trees of each. Across a 16 um band, M4 gives 333
tracks and M6 250. The core grid's M6 straps take about 7% of M6, and the via
stacks under the M5 straps cut about a third of the M4 tracks every 5.4 um,
so about 450 tracks remain: the band alone cannot hold the buses, as it could
not in the base, where they spread below it. The 46.5 um between the row and
the south banks give about 1,300 such tracks for the 512 bits and the
engines' east-west buses to the south banks (a matching bank has 202 signal
pins, a boundary bank 106). The band keeps the base's 16 um at 45% density,
and the speed grade's 24 um is the first remedy should global routing
overflow under the row.

Pins
~~~~

The pin sides are the base's. The derivative's settings give the order of
each west and east group (``WFU_PIN_ORDER``), which the pin script places
and the floorplan check holds:

=========  ====  ===================================================  ===============
Group      Edge  Order, south to north                                Pitch, from
=========  ====  ===================================================  ===============
ingest     west  ``ing_data[0]`` to ``[127]``, ``ing_patch[0]`` to    0.24 um (5 M4
                 ``[3]``, ``ing_round[0]`` to ``[7]``, ``ing_last``,  tracks), from
                 ``ing_valid``, ``ing_ready``                         y 48.16 um
correction east  ``cor_data[0]`` to ``[63]``, ``cor_valid``,          0.576 um (12
                 ``cor_ready``                                        tracks), from
                                                                      y 48.16 um
=========  ====  ===================================================  ===============

Both groups stand between the south banks and the bank row, a pin
clearance (4 um) from the macros' corners, on M4, which carries no supply
shape at either edge. The north pins are placed by the pin placer in the
base's groups, kept 0.2 um clear of every M5 strap that reaches the edge,
as the base's ECO placed its pins. With the row flush north, 28 of the 126
north pins, ``core_clk`` among them, stand over syndrome banks, and others
within 4 um of a bank's corner. This is allowed here because the banks
obstruct only M1 to M4, so a north pin on M5 reaches the cells below over
the bank on M5 or M7. The core clock's root buffer stands at the top of the
channel of pair 2, 9 um east of the pin.

Were the correction stream moved to the east half of the south edge, as in
the base's ECO revision, that half is held by the matching banks, flush
south. Its pins would stand on M5 over the matching banks, at 1.4 um apart
between the banks' own M5 straps, and their wires would run north over the
banks on M5. The repeaters would go into the rows of the engine strip just
above the banks (y 44 to 56 um), with a corridor blockage there in that
revision. The floorplan check's ECO pin rule allows pins over macros; the
plan's pin clearance from macros would not hold there.

Power
~~~~~

The grid is the base's by layers, widths and pitches. Its offsets are taken
from the derivative's core so that each strap layer stands centred, no more
than half a pitch from either core edge. At the base's offsets the last M6
and M8 straps ended 9.4 um below the north edge, where the bank channels'
tops and the clock root stand (finding C1 of the design review). The same
73.5 mW (run r07) in 82% of the area raises the current per strap by about
a fifth, so the static drop was expected near 1.25% on both rails against
the base's 1.02% and 0.92%, within 3%. With the base's offsets the sign-off
read 1.28% and 1.24%, worst at the clock root at the north edge (run r22).
With the centred grid it reads 0.83% and 0.81%, worst at the boundary banks
(run r24), below the base because every row now lies within half a pitch of
a strap of each layer.

Clock and timing
~~~~~~~~~~~~~~~~

The clock tree is built as in the base from the middle of the north edge.
The farthest sinks (the south corners) lie about 285 um from the root,
against about 305 um in the base, so insertion is expected at or below the
base's 256 ps with the SRAM pins and skew near its 30 ps. ``make
clock-check`` measures both at the slow and fast corners.

The crossbar's five-cycle bank-to-engine path gets shorter, not longer,
because the engines sit right under the band. The commit pick and the
matcher's nearest-lane search are logic, not wire, and keep the base's
margin if the engine strip's density leaves their cells together. The risk
is the matching banks' paths of the engines that the placer sets far from
their banks.

Checks
~~~~~~

Each level's own settings give its outline, starting utilization, ratio,
macro insets, corridor rule, pin order, pin clearance from straps and
routed-utilization limit. For the derivative these are the outline above,
65%, 1.2 to 1.6, no inset (every macro flush or 15 um clear), no corridor,
the two sequences above and 0.2 um. Its routed-utilization limit follows
the base's rule, 7 points over the starting utilization: 72%. The routed
cells and macros of the base (8,855 + 15,449 um²) already fill 66.9% of the
derivative's core.

Attempts
~~~~~~~~

Each attempt is judged at placement and at global route. Should 38,150 um²
fail, the next attempt changes the arrangement or the region plan from a
diagnosis (the band's height, the south banks' order, an engine region), not
the settings alone. After three such attempts the die-area goal would stay
open with the smallest outline that closed.

Attempt 1 kept the base's 8 um strip above the bank row and its 15 um
column west of the boundary banks, which left 38.5 um between the row and
the south banks. Global routing overflowed by one track on one or two edges
in each of three runs (r18 to r20), each time in a different place: at the
corner of the south gap and the engine strip, at the back of boundary bank
3, and twice in the north strip, on engine 0's and engine 1's matcher nets.
The 10 um placement bins showed the cause. The engine strip, the bank
channels and the north strip all stood at the placement density (60 to 66%),
so the engines had spilled over the row into the channels and the strip
above it, while the south-west corner stayed empty. A lower placement
density (r19) and a blockage at the first hot spot (r20) only moved the
overflow. Attempt 2 (run r21) gave the engines the strip and column back:
the row flush north and the boundary banks flush west, 8 um more height and
a south gap 15 um wider. Global routing then had no overflow (tightest area
91%), with +35.4 ps of setup at the slow corner and +10.0 ps of hold at the
fast one, and a wirelength 2% under attempt 1's.

Run r24 is attempt 2 with the design review's fixes: the centred grid, the
north pins kept off the M5 straps and the pin order from the settings. It
routed globally without overflow at +46.1 ps of setup and +10.2 ps of hold.

Result
~~~~~~

Attempt 2 with the review's fixes (run r24, commit 96fa974) signs off at
38,016 um²: +83.8 ps of setup at the slow corner, +9.9 ps of hold at the
fast corner, 73.6 mW on the workload, 66.9% routed utilization, 5.2% SLVT,
insertion of 227 ps and skew of 24 ps. The third attempt was not needed.
What the plan expected and what came:

- The engines fitted once the row stood flush north. The placer put engine
  0 in the south gap, not in the strip, and two engines far from their
  matching banks, and timing met regardless.
- The static drop came out below the base's, not above it, once the grid
  was centred on the core (0.83% on VDD, 1.02% in the base).
- The worst setup path is no longer the commit pick but ``scan_en`` into a
  fabric register's SE pin, bounded by a maximum delay. The worst hold path
  is an AHB-Lite address input at +9.9 ps, where the base's worst is a scan
  input at +7.6 ps.
- The repair put a clock inverter (``CKINVDCx20``) on five scan chains as a
  rebuffer. The floorplan check's chain trace did not pass such cells and
  reported the chains short until it was corrected (run r25); the scan
  shift through the routed netlist passed throughout.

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
=====================================  ===========  ===================================

Above about 0.6% detection events per detector per round, overflow becomes
ordinary. The engine then decodes the first 32 entries of each window and
flags the window.

``NUM_ENGINES`` (in ``rtl/wfu_pkg.sv``) is the sizing parameter: planned 4,
accepted 3 to 5, with ``2 * NUM_ENGINES`` patches served. Only 4 keeps the 16
macros.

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

Registers on port paths must be clocked within 30 ps of the mean arrival at
every corner (the sign-off's rule for ASAP7, tighter than 5% of the period).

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

The RTL is frozen as it stands since commit 4380b7b, with the outline above.
The whole sign-off runs r03 to r06 on the full-size block called for no RTL
change. Their misses were in the layout flow (the SRAM clock hookup, a scan
chain that ended on a synchronizer, clock slew) and in the sign-off
configuration, and every review finding had landed. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it.

ECO revision
------------

After the base revision is routed, the correction stream moves to the east
half of the south edge and the two ECO budgets apply. The ECO is a script on
the routed base database: no clock cell is added, resized or moved, no flop
is added, at most 2,000 cells are added or resized and at most 1% of placed
cells move. The output registers stay where they are. The bus runs 140 to
200 um to the new pins, so each bit needs at most one repeater, sized and
spaced by the method of the repeater reference ("Repeater insertion on a
long wire", sections 2 and 3) applied to ASAP7 wires and buffers.

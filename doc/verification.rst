Verification
============

The testbench checks the WFU at its ports against a reference model that is
written from the interface specification alone. Every record on the correction
stream is compared with the model, the registers are read back over AHB-Lite,
and assertions watch the handshakes and the reset behaviour of the ports. The
bench runs in Verilator 5 (``--binary --timing``) and in the simulator, uses no
DPI and writes no files, and reads its directed patterns from ``tests/cases``.
Rules on internal signals, which the ports cannot show, are asserted in a
second build of the same bench, with checkers bound into the RTL.

Structure
---------

The unit stands once, as ``dut`` in the top module ``wfu_tb``. The top module
makes the clocks, connects the unit through the interface ``wfu_tb_if`` and
calls the environment at every clock edge. The test flow itself runs in
classes.

==================================  ============================================
File                                Contents
==================================  ============================================
``model/wfu_model_pkg.sv``          reference model: streams, windows, defect
                                    lists, matching, records, exports, counters
                                    and pending interrupt bits
``tb/wfu_tb.sv``                    top module: clocks, the unit, the port
                                    drivers and the per-edge calls
``tb/wfu_tb_if.sv``                 interface that carries the ports to the
                                    classes
``tb/wfu_env_pkg.sv``               environment: ingest source, correction
                                    receiver, register access, resets, drain
                                    and register checks
``tb/wfu_tests_pkg.sv``             the runs, one method each
``tb/wfu_ahb_master_pkg.sv``        pipelined AHB-Lite master, with a second
                                    slave on the bus that inserts wait states
``tb/wfu_check_pkg.sv``             failure reporting and the scoreboard
``tb/wfu_stimulus_pkg.sv``          random generator, stream builder, window
                                    filling and the reader for ``tests/cases``
``tb/wfu_model_selftest_pkg.sv``    hand-worked cases that the model must
                                    reproduce
``tb/wfu_protocol_checks.sv``       port assertions
``tb/wfu_tb.f``                     the bench files in compile order, to
                                    follow the RTL files and the macro models
``tests/cases/``                    directed defect patterns, written by
                                    ``make_cases.py``
``tests/assertions/*.sv``           checkers bound into RTL modules for the
                                    assertion run
``tests/faults/``                   planted faults for the sign-off's fault
                                    check and the assertion self-test
==================================  ============================================

The core clock takes its period from the plusarg ``+period_ns`` (1.111 ns for
this block). The fabric clock runs at 2.0 ns from an offset of 0.373 ns, so its
edges drift against the core's. ``scan_en`` and ``scan_in`` are held at 0. Both
resets are low at time zero. The core reset is released at a point inside a
core cycle, and the fabric reset at a ``fab_clk`` edge. Nothing is judged and
no record is taken before the first core reset has acted, because the outputs
may start from any state in gate-level runs.

The random generator is a 64-bit xorshift seeded from ``+seed``. Both
simulators draw the same stimulus in every test. Each call of the generator
is a statement of its own, because the language leaves the order of calls
within one expression or argument list open. Verilator takes them from right
to left, and the four-state simulator from left to right. The ingest fill
values and the register polling have generators of their own. After every
wait the test thread moves half a picosecond off the clock edges, which
fall on whole picoseconds. This avoids sharing a time step with the edge
processes, whose order each simulator chooses for itself. Bits 127 to 112 of
every beat, and all of ``ing_data`` between beats, carry random values.

At its end every run prints a ``STIMULUS`` line with the windows and records
checked, the clock edges and a 64-bit digest of the values driven at the
ports on each edge. ``make bench-compare`` compares the line of each of the
twelve runs between the four-state simulator's logs (``make
bench-assertions``) and the sign-off's bench in Verilator (``make bench`` or
``make signoff-function``), and fails on any difference, a missing run or a
line it cannot read. It runs in CI, and its self-test fails on a changed
digest, a missing run and a cut line. The windows and records of each run
are in run r27.

Reference model
---------------

The model keeps the rounds of each patch's open stream and cuts a window as
soon as the rounds it reads have arrived: source ``k`` when round
``45k + 44`` is taken, sink ``k - 1`` together with source ``k``, and the
closing window with the last round. Windows leave the model in commit order.

A window's defect list holds the seeds at ``t = 0``, the set bits of its rows
in order of ``t``, ``y`` and ``x``, and the seeds at ``t = 31``, cut at 32
entries. Matching sorts every candidate edge, boundary edges included with
partner index 32, by the key (distance, lower index, higher index) and takes
the edges in that order. It is deliberately not the mutual-nearest-neighbour
sweep of the hardware, so that the two are independent. The records of a
source window, its left and right exports in ascending list index of the
commit-side defect, and the records of sink and closing windows follow the
specification's tables.

Before the stimulus starts, every run checks the model against hand-worked
cases: the sorted-order shape of a sink window, crossings on both sides of a
commit region and their seeds, both spatial boundaries, a tie between a defect
edge and a boundary edge, two seeds at equal distance from one defect, the
closed left edge of source 0, a 33-entry list and the window layout of streams
of 1, 44, 45, 89, 134 and 135 rounds.

Runs
----

The sign-off command runs the bench once for each entry below, with
``+period_ns`` added last. A run passes when its last line is ``BENCH PASS``.
Every failure prints a line that starts with ``BENCH FAIL``, and a watchdog
ends a run that is still going after 300 us of simulated time (800 us for
``workload``, 600 us for ``random``). Every run prints ``FIGURE cycles``, the
largest cycle field of its end records, so the sign-off's
``bench_max_cycles`` is the largest over all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Run
     - Stimulus
     - Checks beyond the scoreboard
   * - ``+test=workload``
     - the rated load with stream turnovers: one round per patch per
       microsecond, all eight patches ending their streams in one
       microsecond and starting the next a microsecond later, in four
       phases (489 us): rounds back to back at 0.8% detection events;
       back to back with one detector of each patch set in every round;
       back to back, then spread, with that noisy detector; spread at 0.8%
       (patch ``p`` at ``p`` x 125 ns plus up to 20 ns). Streams of 90
       rounds, each followed by runs of 1- to 3-round streams. ``cor_ready``
       high, ``CTRL`` at its reset value, registers polled in the background
     - ``ing_ready`` high in every core cycle after reset (each low span fails
       the run with its length and time), at least 64 windows of 32 entries;
       prints ``FIGURE window_cycles`` (largest cycle field) and
       ``FIGURE stall_cycles`` (core cycles with ``ing_ready`` low)
   * - ``+test=worst``
     - chains of 32 defects at unit spacing, so that each sweep resolves one
       pair, in closing, source and sink windows of all eight patches at once;
       twelve shapes of 10 to 34 defects packed into a small box; the
       sorted-order shape; two defects on one line with nothing on the lines
       above, for every line and every ``x`` of the upper defect. Each shape
       is sent to all eight patches, so that every engine decodes it. Then the
       boundary contention cases below
     - cycle field of every end record; in the contention cases, ``ing_ready``
       never low
   * - ``+test=overflow``
     - 33, 40 and 336 defects in one window, a sink with 16 seeds on each side
       and 32 defects, a closing window with 16 seeds and 26 defects, dense
       noise; then each seed pattern in all eight patches
     - overflow counts by window kind, ``OVERFLOW_COUNT``,
       ``IRQ_STATUS.overflow``, ``irq`` against ``IRQ_ENABLE``, clears
   * - ``+test=streams``
     - streams of 1, 30, 44, 45, 89, 100, 134 and 135 rounds, defects in rounds
       0 to 7 and in the last round, crossings on both sides of every commit
       region, the sorted-order shape, 12 exports on one side of each commit
       region in every patch, back-to-back streams on one patch, two seeds at
       equal distance from one defect in every engine, sink 0 of each patch
       on a chosen engine and source 2 on another, one stream of 5,900
       rounds
     - record rounds past 4095 and window indices past 255, seeds of closing
       windows of up to 59 rounds
   * - ``+test=tags``
     - patch tags 8 to 15, disabled patches, a patch disabled inside its
       stream, round tags that wrap, repeat and jump
     - ``TAG_ERRORS``, ``SEQUENCE_ERRORS``, ``STATUS`` stream bits, each pending
       bit against each ``IRQ_ENABLE`` bit, W1C clears, ``COMMAND``
   * - ``+test=cor_random``
     - traffic with ``cor_ready`` random at 50% and 15%, and toggling every
       cycle
     - every record exactly once
   * - ``+test=cor_hold``
     - full windows and then 300-round streams on all patches while
       ``cor_ready`` stays low for 6,000 cycles, so that the history fills; a
       receiver that raises ``cor_ready`` only after ``cor_valid``;
       ``CTRL.enable`` low while each patch in turn sends eight streams (50,
       6, 1, 4, 20, 2, 8 and 6 rounds) with a stream of another patch behind
       them, and with a history that fills
     - a record is offered while held; with dispatch stopped, no record, all
       91 rounds of the first seven streams taken and the eighth stream's
       first beat held with the other patch's beats behind it, round 241
       held, ``STATUS`` bit 16
   * - ``+test=ahb``
     - reset values, writable bits, writes to read-only and unmapped words,
       IDLE and BUSY transfers, pipelined reads and writes, a read right behind
       a write to the same register, bursts, size and alignment errors, a
       second slave holding HREADY low, counters fed by traffic
     - every response, every register value, no effect from errors and from
       transfers that are not the unit's
   * - ``+test=core_reset``
     - core resets in mid-traffic with a configuration write, a status read
       and a command in flight, with a record and a beat offered as the reset
       takes effect, with the unit idle and during a configuration write;
       streams start again after each. After further resets, four patches
       start together so that each patch has its first source window on each
       engine once, and run until the history wraps; a stream of patch 0
       starts right behind the previous stream's closing window, which runs
       on each engine in turn, and fills the history with ``CTRL.enable`` low
     - core accesses inside the reset answer ERROR, fabric registers keep
       working, ``CTRL`` reads its reset value afterwards, the first access
       after the release, 240 to 242 rounds of the new stream taken with
       dispatch stopped
   * - ``+test=fab_reset``
     - fabric resets during a configuration write, a status read and a counter
       clear, and at each of the first ten cycles of a core access, with
       decoding going on
     - ``IRQ_ENABLE`` and ``irq`` cleared, ``CTRL``, counters and pending bits
       kept, accesses in the first cycles after the reset
   * - ``+test=random +seed=1``
     - six phases of random streams, densities, bursts, clusters, crossings,
       tags, patch enables, receiver modes and register polling, with one
       fabric reset
     - registers after each phase
   * - ``+test=random +seed=2``
     - the same with one core reset
     - registers after each phase

Boundary contention
~~~~~~~~~~~~~~~~~~~

The last part of ``worst`` keeps the boundary banks contended for long
stretches, with crossings to the right and to the left. The sign-off's bench takes at most twelve runs, so these cases are
played in an existing run instead of a run of their own. Every window in
them is at the limit. A source window holds 32 defects, all in crossing edges
to one side of its commit region, and makes 16 exports. A sink or closing
window holds the 16 seeds and the 16 buffer defects of those crossings.

======================  =========================================================
Pattern                 Played as
======================  =========================================================
``export_burst.txt``    For each boundary bank in turn, streams of 90 rounds in
                        its two patches are stored with ``CTRL.enable`` low,
                        which is then set. The four source windows go to the
                        four engines together and export back to back, and the
                        four sink and closing windows then read their seeds
                        together.
``export_race.txt``     For each bank, streams of 270 rounds in its two patches,
                        a round of each every three cycles, the second patch 20
                        rounds behind the first. The sink windows of one patch
                        read their seeds while the source windows of the other
                        export.
``full_exports.txt``    Streams of 135 rounds in all eight patches, in three
                        bursts of one beat a cycle. The first source windows of
                        a bank's two patches land on engines 0 and 1, then 0
                        and 2, then 0 and 3.
``export_left_race``    As ``export_race.txt``, with sources 1 to 5 exporting
                        their 16 crossings to the left
                        (``export_left_race.txt``).
``full_exports_left``   As ``full_exports.txt``, with sources 1 and 2
                        exporting to the left (``full_exports_left.txt``).
======================  =========================================================

``ing_ready`` must stay high through these cases, and every window must end
within 1,200 cycles as in any run. The ports do not show the arbitration
itself, so the contention reached is measured by the assertion run (section
Internal assertions). ``worst`` prints the largest cycle field of these
cases (``worst: largest cycle field under boundary bank contention``). It is
294 in the logs of the sign-off's bench and of ``make bench-assertions``,
against 562 for the rest of the run. The sign-off takes
``bench_window_cycles`` and ``bench_stall_cycles`` from ``workload`` and
``bench_max_cycles`` from all twelve runs. In run r33 they are 562, 0 and
562: the workload's noisy-detector windows reach the same 562 cycles as the
chains of ``worst``.

Scoreboard
----------

Every beat taken at the ingest port goes to the model at the edge where it is
taken. A patch tag of 8 or more, or of a disabled patch, counts as a tag error.
The first beat of a patch after a core reset or after its last round opens a
stream, and a round tag that does not follow the previous one counts as a
sequence error.

Records are collected per patch until the window's end record. The end record
is then compared with the window at the front of that patch's expected queue,
and the rules below apply.

* The end record must match in every field but the cycle field (bits 17:6),
  and bits 5:0 must be zero.
* The records of the window must equal the model's as a multiset, and their
  number must equal the record count of the end record.
* Bits 20:0 of an edge record and bits 38:0 of a boundary record must be zero.
  Type 2 is never sent.
* No record of another patch may arrive between a window's first record and
  its end record.
* The cycle field must not exceed 1,200 in any run. The largest value is kept
  for ``FIGURE cycles``.
* At the end of a run no record may wait for its end record and no expected
  window may be missing.

A core reset cuts every unfinished window. When the bench releases the reset,
the scoreboard discards the records collected so far and every window still
expected, and the model restarts with ``CTRL`` at its reset value, the counters
cleared and no pending interrupt bit.

The registers are compared when the unit is quiet, after every expected window
has arrived and the correction stream has been idle for 64 cycles.

==========================  ==================================================
Register                    Expected value
==========================  ==================================================
``OVERFLOW_COUNT``          windows with more than 32 entries
``TAG_ERRORS``              beats dropped for their patch tag
``SEQUENCE_ERRORS``         beats whose round tag was out of sequence
``WINDOW_COUNT``            end records taken
``IRQ_STATUS``              the model's pending bits
``IRQ_ENABLE``              the last value written, 0 after a fabric reset
``STATUS``                  stream open bits from the model, engines idle,
                            bit 16 low
``CTRL``                    the last value written, masked to bits 15:8 and 0
``ID``                      0x5746_5501
``irq``                     high exactly when a pending bit is enabled, for
                            four ``fab_clk`` cycles in a row
==========================  ==================================================

Counters are taken as cleared by a ``COMMAND`` write with bit 0 set and by a
core reset. Bits outside the listed fields read 0, and ``COMMAND`` reads 0.

With ``CTRL.enable`` low the unit must hold the first beat of a new stream
until the previous stream's windows are dispatched, and must hold round 240 of
a stream whose windows are not dispatched. A held beat has already been taken
at the port and the pin register may hold one more, so the bench accepts up to
two beats beyond the one that must be held. The stream bit of a patch whose
new stream waits in this way is not compared.

Bus and port checks
-------------------

The AHB-Lite master checks every data phase.

===================================  ==========================================
Transfer                             Expected response
===================================  ==========================================
``ID``, ``IRQ_ENABLE``, read of      OKAY with no wait state
``IRQ_STATUS``
core register (``CTRL``,             OKAY after 1 to 23 wait states, so that
``STATUS``, ``COMMAND``, counters,   the data phase takes at most 24 cycles
write of ``IRQ_STATUS``)
core register while the core is      ERROR at once
in reset
HSIZE other than 2, or HADDR[1:0]    ERROR, with no effect
not 0
unmapped word                        OKAY within 24 cycles, reads 0, writes
                                     have no effect
IDLE, BUSY, or no transfer           OKAY with no wait state
===================================  ==========================================

An ERROR takes exactly two cycles, the first with HREADYOUT low, and HRDATA is
0 at the end of every write and every ERROR. The fabric sees a core reset some
cycles late, so a core access that ends within 24 ns after ``core_rst_n``
falls, or starts within 60 ns after it rises, may answer either way. A core
write cut by a core reset is not taken into the model, and one cut by a fabric
reset is read back to learn whether it took effect.

The port assertions below hold in every run.

* Outside a core reset, ``cor_valid`` stays high and ``cor_data`` unchanged
  until the record is taken.
* ``ing_ready`` and ``cor_valid`` are low from the third ``core_clk`` edge at
  which ``core_rst_n`` is low until the first edge after it rises.
* ``ing_ready`` and ``cor_valid`` change only at ``core_clk`` edges, also when
  ``core_rst_n`` falls inside a cycle.
* HREADYOUT is high and HRESP low while ``fab_rst_n`` is low, and ``irq`` is
  low from the second edge of a fabric reset.
* After reset no output is unknown, nor is ``cor_data`` while ``cor_valid`` is
  high, nor HRDATA at the end of a read.

The bench also asserts that its own source holds a beat unchanged until it is
taken.

Second-review cases
-------------------

Each case in the section "Second review" of the Design review has a directed
check.
Every check was run once on a copy of the RTL with the fault below planted in
it, and fails there. On the RTL as it stands, every run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 20 37 37

   * - Case
     - Run
     - Planted fault
     - Result on the faulty copy
   * - 1
     - ``streams``
     - The crossing record ends at the buffer-side defect (the record writer
       takes the partner's ``x``, ``y`` and round).
     - ``patch 2 window 0 (source 0, rounds 0-44, 13 entries): 7 records
       received, 7 expected, contents differ``; nine runs fail
   * - 2
     - ``streams``
     - The closing window loads no seeds.
     - ``patch 2 window 1 (closing 1, rounds 30-44, 6 entries): 5 records
       received, 5 expected, contents differ``; nine runs fail
   * - 3
     - ``cor_hold``
     - The correction output registers load only while ``cor_ready`` is
       high.
     - ``cor_hold: no record offered while cor_ready is low``, then lost
       records; six runs fail
   * - 4
     - ``core_reset``
     - The reset synchronizer asserts both stages as soon as ``core_rst_n``
       falls.
     - ``ing_ready 0 or cor_valid 0 changed between core_clk edges``;
       ``random +seed=2`` fails too
   * - 5
     - ``streams``
     - Seeds are loaded in reverse order.
     - ``patch 0 window 1 (sink 0, rounds 30-59, 4 entries): 2 records
       received, 2 expected, contents differ``
   * - 6
     - ``ahb``
     - Write data is not forwarded into the read response.
     - ``ahb, read right behind a write to 010: reads 00000000, expected
       00000005``; ``fab_reset`` fails too

Case 4 is also a matter of structure. In the RTL the core reset passes two
registers without reset of their own, every core register is reset
synchronously from the second one, and ``ing_ready`` and ``cor_valid`` are
ANDed with its inverse. No core register has an asynchronous reset. The
sign-off ``crossings`` check holds ``core_rst_n`` to the synchronizer scheme.

Internal assertions
-------------------

The sign-off command rejects a bench that reaches inside the design, and a
bind into an RTL module counts as reaching inside, so the sign-off's bench
watches the ports alone. The rules below are checked by ``make
bench-assertions`` instead. It compiles the files of ``tb/wfu_tb.f`` with the
RTL of ``design.json``, the macro and clock gate models of ``sim/`` and the
checkers of ``tests/assertions``, which are bound into the RTL modules, and
makes every run of the table in section Runs with the same plusargs and
``+period_ns`` last. It runs in the four-state simulator on 4 threads and
writes a log of each run into ``build/simchecks/assertions``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Rule
     - Module
     - Assertion
   * - ``pick_in_range``
     - ``wfu_commit``
     - At every edge with ``picked_q`` high, where ``patch_q`` and
       ``count_q`` are read at ``picked_entry_q``, the index is below the
       entry count (28), in reset too.
   * - ``sram_enable``
     - ``wfu_boundary_bank``, ``wfu_syndrome_bank``, ``wfu_match_bank``
     - The chip enable at edge 2 is high exactly when the wrapper registered
       an access at edge 1 outside reset: ``request_valid``, or for a
       matching bank an engine write or a commit read.
   * - ``grant_order``
     - ``wfu_xbar``, ``wfu_boundary_xbar``
     - Outside reset, every grant of every bank equals that of a reference
       model of the order table in the Datapath description, section Row
       crossbar and syndrome banks. No engine is granted a syndrome bank in a
       cycle with an ingest write to it.
   * - ``boundary_wait``
     - ``wfu_boundary_xbar``
     - Outside reset, every grant of every boundary bank and every
       ``request_ready`` equals that of a reference arbiter, which grants the
       requester that comes first after the engine served last (Datapath
       description, section Boundary banks). No request waits more than three
       cycles with ``request_valid`` high and ``request_ready`` low.
   * - ``matcher_start``
     - ``wfu_matcher``
     - ``start`` comes only while the matcher is inactive.
   * - ``matcher_empty``
     - ``wfu_matcher``
     - While the matcher is active with every entry matched and the nearest
       stage empty, the broadcast and distance stages are empty too.

Each rule is a concurrent assertion on the clock of its module (the gated
engine clock for the matcher), so it judges the values sampled just before
each edge. The checking starts at the first edge after the first reset edge. A
failure prints a line that starts with ``ASSERTION FAIL`` and the rule, with
the values and the instance, and fails the run. Each checker prints its first
eight failures. At the end of a run every checker prints its count of cycles
and of hits, the cycles in which the condition of its rule held: a table read
after a pick, an enabled SRAM, a bank requested by two engines or more, a
matcher start and a matcher with every entry matched and the nearest stage
empty. The boundary checker also prints, for each bank, its contended cycles
and the cycles among them in which an export and a seed read met, for each
pair of engines the cycles in which both requested one bank, and its longest
wait. The target sums these into a table, ``contention.txt``.

A run passes when the simulator exits with 0 and the log holds ``BENCH
PASS``, no ``BENCH FAIL``, no ``ASSERTION FAIL`` and the closing count of
every rule. The target fails if a run fails or if the condition of a rule
held in no run. On the RTL as it stands all 12 runs pass, in about 6 s,
with the counts below.

===================  ========  =========  =======  ==============================
Rule                 Checkers  Cycles     Hits     Hits are
===================  ========  =========  =======  ==============================
``pick_in_range``    12        354,966    2,323    reads of the table
``sram_enable``      192       5,679,456  201,456  enabled SRAM cycles
``grant_order``      24        708,766    16,642   contended bank cycles, 1,778
                                                   of them on boundary banks
``boundary_wait``    12        354,383    1,778    contended boundary bank cycles
``matcher_start``    48        473,393    2,326    starts
``matcher_empty``    48        473,393    2,326    cycles with every entry
                                                   matched and the nearest stage
                                                   empty
===================  ========  =========  =======  ==============================

The contended cycles of the boundary banks in each run are below, from
``contention.txt`` of the same ``make bench-assertions``. A cycle counts
once for its bank, and once for every pair of engines that requested that
bank in it (columns 0, 1 to 2, 3). The column "write and read" (``wr_rd``)
counts the contended cycles in which an export and a seed read met. The
longest wait is in cycles with ``request_valid`` high and ``request_ready``
low. The runs not listed contend no boundary bank.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 7 9 7 7 7 7 7 7 8

   * - Run
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Write and read
     - 0, 1
     - 0, 2
     - 0, 3
     - 1, 2
     - 1, 3
     - 2, 3
     - Longest wait
   * - ``worst``
     - 353
     - 375
     - 317
     - 335
     - 240
     - 506
     - 438
     - 544
     - 516
     - 428
     - 644
     - 3
   * - ``overflow``
     - 56
     - 80
     - 58
     - 22
     - 0
     - 32
     - 0
     - 82
     - 66
     - 0
     - 36
     - 1
   * - ``streams``
     - 9
     - 55
     - 18
     - 99
     - 0
     - 20
     - 4
     - 66
     - 7
     - 0
     - 84
     - 1
   * - ``cor_random``
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
   * - all runs
     - 418
     - 510
     - 393
     - 457
     - 241
     - 558
     - 442
     - 692
     - 589
     - 428
     - 765
     - 3
   * - before the contention cases
     - 65
     - 135
     - 76
     - 122
     - 1
     - 52
     - 4
     - 148
     - 73
     - 0
     - 121
     - 1

Before the contention cases were added to ``worst``, that run contended no
boundary bank, so the last row is the sum of the three other runs, 398
cycles in all. Engines 1 and 3 never met on a boundary bank, no request
waited more than one cycle, and ``boundary_order_stuck`` (below), planted
in a copy with the earlier ``worst``, passed all 12 runs with
``boundary_wait`` bound in. The contention cases now reach every
pair of engines and the longest wait that the order allows. An assertion in
simulation still covers the stimulus of these runs, not every input
sequence.

``make bench-assertions-selftest`` plants each fault of ``tests/faults`` below
in a copy of the RTL, makes the same run on it and requires a failure of the
rule given, reported from an instance of the module given. All seven fail
as required, in about a minute. The first failure line of each is given,
from the first failing run in the order of section Runs.
``commit_pick_out_of_range`` is also the sign-off's fault for the bench, and
the bench fails on it.

.. list-table::
   :header-rows: 1
   :widths: 20 28 12 40

   * - Fault
     - Planted fault
     - Runs that fail
     - First failure
   * - ``commit_pick_out_of_range``
     - The commit block picks entries 28 to 31 in place of engine 3's slots
       3 to 6.
     - 6 of 12, from ``worst``
     - ``pick_in_range: patch_q and count_q read at entry 28, past the 28
       entries, in wfu_tb.dut.u_commit.commit_assertions``
   * - ``boundary_enable_stuck``
     - The chip enable of every boundary SRAM stays high after reset.
     - 12 of 12
     - ``sram_enable: chip enable 1 after an edge with access 0 and reset 0
       in wfu_tb.dut.g_boundary[0].u_bank.sram_assertions``
   * - ``syndrome_enable_stuck``
     - The same for the syndrome SRAMs.
     - 12 of 12
     - the same in ``g_syndrome[0]``
   * - ``match_read_enable_lost``
     - A matching SRAM is not enabled for a commit read.
     - 12 of 12
     - ``sram_enable: chip enable 0 after an edge with access 1 and reset 0
       in wfu_tb.dut.g_match[0].u_bank.sram_assertions``
   * - ``row_order_stuck``
     - On syndrome bank 3 the order bit of engines 2 and 3 is held at 0.
     - 8 of 12, from ``worst``
     - ``grant_order: bank 3 granted engines 1000, the order gives 0100
       (requests 1100, ingest write 0) in
       wfu_tb.dut.u_xbar.grant_assertions.g_bank[3]``
   * - ``matcher_sweep_early``
     - The next sweep starts while the broadcast and distance stages still
       hold entries of the last one.
     - 12 of 12
     - ``matcher_empty: every entry matched and the nearest stage empty, but
       broadcast 0 distance 1 in
       wfu_tb.dut.g_engine[0].u_engine.u_matcher.matcher_assertions``
   * - ``boundary_order_stuck``
     - On boundary bank 1 the order bit of engines 0 and 2 is held at 1, so
       engine 0 goes ahead of engine 2 whatever engine was served last.
     - 1 of 12, ``worst``
     - ``boundary_wait: bank 1 granted engines 0001, the reference arbiter
       gives 0100 (requests 0101, last served 1) in
       wfu_tb.dut.u_boundary_xbar.boundary_assertions.g_bank[1]``

Unlike ``row_order_stuck``, the fault in ``boundary_order_stuck`` joins two
engines that are not neighbours in the order, so the order can become
cyclic. After a grant to engine 0 or 1, with engines 0, 2 and 3 waiting, no
engine is granted and ``worst`` hangs in its first contention case.
``grant_order`` fails on the same edges, and the wait bound of
``boundary_wait`` fails too (``engine 2 has waited 4 cycles for bank 1, more
than 3``). The bench alone, built in Verilator from the faulty copy, fails
``worst`` as well (``worst, exports to boundary bank 1: 8 windows still
expected after 200000 cycles``, then the watchdog).

Unknown values
--------------

No statement of the RTL assigns an unknown value, and no case default or
other branch drives one. The only unknowns that synthesis reports in the
reference for equivalence are the two reads of the commit table below. The
equivalence job takes an unknown of the reference as don't-care, which is
sound only where the value is never used. Each place where an unknown or a
default value can arise is listed with its verdict.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Place
     - Value there
     - Verdict
   * - ``wfu_commit``: ``patch_q`` and ``count_q`` read at
       ``picked_entry_q``, 5 bits for 28 entries
     - unknown for codes 28 to 31
     - Not reached. ``pick_entry`` is 0 or the index of an eligible entry,
       ``picked_entry_q`` loads only with a pick, and the read values are
       taken only at an edge with ``picked_q`` high, which follows a pick.
       The assertion ``pick_in_range`` holds at all 2,323 such edges of the
       assertion run. It covers the stimulus of those runs, not every input,
       so the argument above carries the other cases. Before the first reset
       both registers may hold any code, but what is loaded then is never
       used, because ``sending_q`` is reset.
   * - ``wfu_commit``: writes to ``state_q`` at ``picked_entry_q`` and
       ``send_entry_q``, and to ``state_q`` and ``count_q`` at
       ``7e + active_slot_q[e]``
     - none; a write past the end writes nothing
     - In range. ``send_entry_q`` is a copy of ``picked_entry_q``, and
       ``active_slot_q`` holds a slot that the scheduler picked among slots
       0 to 6.
   * - ``wfu_regs``: defaults of ``core_target`` and ``fabric_data``
     - 0
     - Reached by unmapped words and by the fabric registers. The value
       matters and is the one the register map requires: an unmapped word
       reads 0, and only the listed words start a core access. Checked by
       ``ahb``.
   * - ``wfu_core_regs``: default of ``access_response``
     - 0
     - Reached by ``COMMAND`` and unmapped core words, which read 0 as the
       register map requires. Checked by ``ahb``.
   * - ``wfu_sched``: default of the dispatch state
     - ``SETTLE``
     - Not a spare code. The state has four codes, and the default is the
       fourth state.
   * - ``wfu_sched``: default of the window kind, which builds a closing
       window
     - closing fields
     - Reached by closing windows. Code 3 is never built, because
       ``kind_d`` takes only the source, sink and closing codes and
       ``sel_kind_q`` is loaded from it in ``PICK`` before every build.

Matcher proof
-------------

The rule that the matcher never finishes with entries in its broadcast or
distance stage is proven for every input sequence by a k-induction proof.
``make proof`` runs it, and ``make proof-selftest`` plants
``matcher_sweep_early`` in a copy of the RTL and requires the same proof to
fail. The proof is written in ``tests/formal/wfu_matcher.sby`` with the
assertions of ``tests/formal/wfu_matcher_props.sv``, which are bound into
``wfu_engine`` and reach the matcher and the record writer by hierarchical
names. Both targets write to ``build/proof``.

The unit is ``wfu_engine``, the smallest one that holds the start logic of
the matcher as well as the matcher. Every engine is built from this module,
and ``ENGINE_ID`` is not used in its logic, so the result holds for all four.
The engine contains no memory macro, so nothing is black-boxed. The clock
gate is read with the cell model of ``sim/`` and the proof runs with
multiclock on, so the gated clock is modeled as it is built. Every primary
input of the engine is left free, ``core_clk`` and ``scan_en`` included, and
no assumption is made. The assertions apply from the first reset edge on,
through a register of the checker that is set by the reset. Nothing is
assumed about the state before that edge, and registers without a reset
keep any value.

``done`` is ``active && pipeline_empty && &matched``. With the broadcast and
distance terms left out of ``pipeline_empty`` it would differ exactly when
``active && &matched && !nearest_valid`` holds with ``broadcast_valid`` or
``distance_valid`` high. The rule ``matcher_empty`` excludes that state.
``pipeline_empty`` is read only by ``done``, so a design without the two
terms makes the same transitions from every state that the design reaches
after a reset and drives the same outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Assertion
     - Invariant
   * - ``engine_idle``, ``engine_fetch``, ``engine_match``,
       ``engine_records``
     - At most one of ``idle``, ``fetching``, the matcher's ``active``, the
       record writer's ``scanning`` and ``window_done`` is high.
   * - ``matcher_start``
     - ``start`` of the matcher comes only while the matcher is inactive.
   * - ``sweep_run``
     - A select with ``sweep_next`` not zero follows a select in the cycle
       before (``broadcast_valid`` high), so a sweep selects its entries in
       one unbroken run.
   * - ``sweep_start``
     - A select with ``sweep_next`` at zero, the first of a sweep, comes
       only with the broadcast, distance and nearest stages empty.
   * - ``matcher_idle``
     - An inactive matcher has all three stages empty.
   * - ``broadcast_unmatched``
     - With the broadcast stage full and the distance stage empty, the
       nearest stage is empty and the broadcast entry is unmatched.
   * - ``distance_unmatched``
     - With the distance stage full and the nearest stage empty, the
       distance entry is unmatched.
   * - ``matcher_empty``
     - ``active && &matched && !nearest_valid`` implies
       ``!broadcast_valid && !distance_valid``.

``matcher_start`` is the engine's rule that the matcher is started only
while it is inactive, and ``sweep_run`` and ``sweep_start`` are the sweep
rule. Both are proven here, not assumed. The other assertions are auxiliary
invariants that make the set inductive. Without the four engine assertions
the induction step fails at ``matcher_start``, and ``matcher_empty`` alone
fails it as well, so none of them can be left out.

The engine is ``smtbmc`` with Yices 2.7.0, pinned in the proof file, and the
run uses two solver processes (``sby -j 2``). The base case covers 24 steps
from reset, which are 12 cycles of ``core_clk`` because each step of the
multiclock model is half a clock period. The induction closes at a depth of
one step. The proof passes in 6 s and the self-test in 8 s, so both can run
in CI.

In the self-test the full proof fails in the base case at step 13 on
``sweep_start``: a new sweep selects entry 0 while the distance stage still
holds it from the last sweep. The same run with ``matcher_empty`` as the only
assertion fails at step 17, with every entry matched, the nearest stage empty
and the distance stage full. Both failures come with a counterexample trace
from reset.

Mutants
-------

The whole sign-off of the base in run r33 (commit f31ecb4) gave the figures
below.

==============================  ======================================
Figure                          Value
==============================  ======================================
``bench_window_cycles``         562
``bench_stall_cycles``          0
``bench_max_cycles``            562
Mutants over all modules        30 of 30 caught (bar 26), 1 more set
                                aside and redrawn
Mutants in control logic        18 of 20 caught (bar 14), 2 more
                                replaced as equivalent and 2 set
                                aside
Line and branch coverage        100% (1,151 lines) and 100% (437
                                branches)
Run time of the mutant check    780 s on 14 cores
==============================  ======================================

Two mutants survive, both of earlier draws, in the boundary bank and the row
crossbar. The sign-off simulates each mutant in a flattened model of the
unit, where only the ports and the macro pins are left, and the bench may
look at neither the macro pins nor anything inside the design. Neither
survivor changes an output in a way that the specification fixes, so no
check of the sign-off's bench can catch them, and its mutant check counts
them as survivors. Each is covered as the table says. The matcher mutant of
earlier draws, which the proof of section Matcher proof shows equivalent, is
not in this draw.

The stream queue's store condition (``queued == 3'(q + 1)`` stuck at 0) is
drawn again and is caught by ``cor_hold``, because every entry of the queue
can now be written. The sign-off sets aside ``stored && store_first &&
!active`` stuck at 0 in the logic of ``newest_rounds_q`` by its own rule and
draws another in its place. That mutant would set the round count of the
newest queued stream to 1 only while a stream is queued, and the first
stream to be queued sets it to 1 again, so it changes nothing that an input
sequence can reach. The argument is not a proof.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Mutant
     - Effect
     - Covered by
   * - ``wfu_boundary_bank``, bank 2: ``enable_q`` stuck at 1
     - Only the macro pins change. While the bank is idle the SRAM repeats
       the last access that the bank registered, because the address, write
       enable and write data registers load only with a request. A repeated
       write stores the word that the array already holds. A repeated read
       reloads ``read_data`` with the same word, because a write in between
       would have replaced the registered access. The crossbar passes
       ``read_data`` to an engine only under the owner bit, three edges
       after the grant, and at that edge the register holds the granted
       read in both designs. The one access the mutant adds that the RTL
       never makes is the registered one after power-up or after a core
       reset. It can write a stale word, but the interface specification
       requires that no memory word is read before it is written, and a
       sink reads seeds only after the source windows of its own stream
       have written them. No input sequence therefore changes a port.
     - ``make bench-assertions``, rule ``sram_enable``;
       ``boundary_enable_stuck`` fails all 12 runs
   * - ``wfu_xbar``, bank 3: order bit of engines 2 and 3 stuck at 0
     - Only timing changes. Engine 3 goes ahead of engine 2 on syndrome
       bank 3, and after each grant to engine 3 the order puts engines 0
       and 1 ahead of engine 2 as well. The cycle field of end records moves
       (by -14 to +12 cycles in ``worst``), and so can the time at which a
       window releases its segments and the order of records of different
       patches. The interface specification fixes none of these. The cycle
       field is a measurement that the reference model does not predict,
       records of different patches may leave in any order, and only the
       1,200-cycle budget is required. A window reads at most 15 rows of
       one bank, so engine 3 can put at most 15 rows of each of its windows
       ahead of engine 2, each followed by at most two grants to engines 0
       and 1. By this estimate the mutant adds a few tens of cycles to a
       window of engine 2, against the 175 cycles between the budget and
       the largest bound in the Engine description, section Cycle budget
       (1,025), which no measured window comes near. The estimate is not a
       proof. No bench derived from the specification can tell the mutant
       from the RTL, because the only timing rule it gives is the budget.
     - ``make bench-assertions``, rule ``grant_order``;
       ``row_order_stuck`` fails 8 of 12 runs

Survivors of earlier draws and of a first run on this RTL that are now caught:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Mutant
     - Run
     - Case that catches it
   * - ``wfu_sched``: the store of a queue entry (``queued == 3'(q + 1)``)
       stuck at 0
     - ``cor_hold``
     - seven streams of every patch in turn with dispatch stopped; in
       release 1.5 the draw fell on entry 5, which no input reached
   * - ``wfu_sched``: bit 0 of queue entry 2's round count stuck at 1
     - ``cor_hold``
     - eight streams of every patch in turn with dispatch stopped; with the
       case on patch 2 alone the mutant survived a first run
   * - ``wfu_ingest``: release of history segment 0 of patch 7 by engine 2 lost
     - ``core_reset``
     - history wrap after a reset, with the first source window of each
       patch on each engine; ingest stalls for good at round 240
   * - ``wfu_ingest``: history segment 10 of patch 0 released by any window that
       engine 2 finishes for patch 0
     - ``core_reset``
     - a stream that starts behind the closing window on engine 2, at
       segment 10, with dispatch stopped; 250 rounds are taken instead of
       240
   * - ``wfu_extract``, engine 1: bit 9 of line 2 left out of ``line_more``
     - ``worst``
     - two defects on one line with nothing above; the upper defect is lost
   * - ``wfu_sched``: update of ``export_left_q`` inverted for engine 0 and
       patch 1
     - ``streams``
     - sink 0 of patch 1 on engine 0 and source 2 on engine 1; sink 1 loses
       its left seeds
   * - ``wfu_xbar``, bank 2: order bit of engines 0 and 3 cleared after a
       cycle with no grant to engine 2 or 3
     - ``core_reset``
     - the order becomes cyclic, and three engines that wait for bank 2 at
       once are never granted; the history-wrap case hangs

The cases in ``core_reset`` and ``streams`` above aim at a given engine
through the scheduler's choice of the lowest idle engine. If that rule
changes, they still pass but may no longer reach the engine they name.

Not covered
-----------

* Counter saturation, since no run reaches 2^32 events.
* The outcome of an event and a clear in the same cycle, which the bench does
  not aim at.
* Bank arbitration and round robin between engines, which the bench sees
  only through the cycle bound. The surviving mutant of the row crossbar
  remains a weakness of the sign-off's bench, because it moves only the
  cycle field, within its budget. The assertion run checks the grant order
  of both crossbars and the wait bound of the boundary banks, and catches
  that mutant and ``boundary_order_stuck``, but only for its stimulus. The
  boundary banks are now contended in 2,076 cycles, every pair of engines
  meets on them on both sides and a request waits the full three cycles. In
  ``worst`` 299 contended cycles have both requests on the left and 1,380 on
  the right (run r27 gives them by pair of engines). A left and a right
  request never meet on one bank there, and only ``streams`` reaches that
  (25 cycles). Engines 0 and 3 meet on the left in 16 cycles only.
* SRAM chip enables and every other internal signal, which the bench may not
  observe. The surviving mutant of the boundary bank's enable remains a
  weakness of the sign-off's bench, because it changes only the macro pins.
  The assertion run checks the enable rule of all sixteen SRAMs and catches
  that mutant.
* The scheduler's ``newest_rounds_q`` mutant, which the sign-off sets aside
  and which is equivalent to the RTL by argument only. No proof of the
  ingest's stream count against the scheduler's queue is written.
* The matcher survivor of earlier draws, which is equivalent to the RTL. The
  k-induction proof of section Matcher proof shows that no input sequence
  reaches the state where it would differ.
* The rated load is sampled, not proven, for stream lengths: the workload
  sends 90-round streams with runs of 1- to 3-round streams behind them, on
  one seed. The plan derives the wait of a closing window from the engine's
  bounds (section Rates and sizes).
* The rule that a held beat is checked against its patch tag in every cycle,
  so that it is dropped when its ``patch_enable`` bit is cleared while it
  waits, has no case of its own.
* The row crossbar survivor is covered for the stimulus of the assertion
  runs only. Its effect on a window's cycle count is bounded by an estimate,
  not by a proof. A k-induction proof of ``grant_order`` on ``wfu_xbar`` would
  close it for every input sequence and is not written.
* Internal rules in general, which the assertion run checks for the stimulus
  of the twelve runs only.
* The number of cycles between a beat and ``ing_ready`` falling, beyond the
  rated-load rule and the held-beat counts above.
* Unknown values in Verilator, which simulates two states. The four-state
  simulator and the gate-level runs of sign-off see them.
* Scan shift, since ``scan_en`` is held low.
* Metastability in the synchronizers, which simulation does not model.

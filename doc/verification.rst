Verification
============

The testbench checks the WFU at its ports against a reference model that is
written from the interface specification alone. Every record on the correction
stream is compared with the model, the registers are read back over AHB-Lite,
and assertions watch the handshakes and the reset behaviour of the ports. The
bench runs in Verilator 5 (``--binary --timing``) and in the simulator, uses no
DPI and writes no files, and reads its directed patterns from ``tests/cases``.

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
==================================  ============================================

The core clock takes its period from the plusarg ``+period_ns`` (1.111 ns for
this block). The fabric clock runs at 2.0 ns from an offset of 0.373 ns, so its
edges drift against the core's. ``scan_en`` and ``scan_in`` are held at 0. Both
resets are low at time zero. The core reset is released at a point inside a
core cycle, and the fabric reset at a ``fab_clk`` edge. Nothing is judged and
no record is taken before the first core reset has acted, because the outputs
may start from any state in gate-level runs.

The random generator is a 64-bit xorshift seeded from ``+seed``, so that both
simulators draw the same stimulus. Bits 127 to 112 of every beat, and all of
``ing_data`` between beats, carry random values.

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
edge and a boundary edge, the closed left edge of source 0, a 33-entry list
and the window layout of streams of 1, 44, 45, 89, 134 and 135 rounds.

Runs
----

The sign-off command runs the bench once for each entry below, with
``+period_ns`` added last. A run passes when its last line is ``BENCH PASS``.
Every failure prints a line that starts with ``BENCH FAIL``, and a watchdog
ends a run that is still going after 300 us of simulated time (400 us for
``workload``, 600 us for ``random``).

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Run
     - Stimulus
     - Checks beyond the scoreboard
   * - ``+test=workload``
     - eight patches of 150 rounds, one beat every 112.5 core cycles with the
       patches in turn, 0.3% detection events, three source and three sink
       windows filled to exactly 32 entries, ``cor_ready`` high, registers
       polled in the background
     - ``ing_ready`` never low after reset, no stall cycle, the filled windows
       arrive; prints ``FIGURE window_cycles`` and ``FIGURE stall_cycles``
   * - ``+test=worst``
     - chains of 32 defects at unit spacing, so that each sweep resolves one
       pair, in closing, source and sink windows of all eight patches at once;
       twelve shapes of 10 to 34 defects packed into a small box; the
       sorted-order shape. Each shape is sent to all eight patches, so that
       every engine decodes it
     - cycle field of every end record
   * - ``+test=overflow``
     - 33, 40 and 336 defects in one window, a sink with 16 seeds on each side
       and 32 defects, a closing window with 16 seeds and 26 defects, dense
       noise; then each seed pattern in all eight patches
     - overflow counts by window kind, ``OVERFLOW_COUNT``,
       ``IRQ_STATUS.overflow``, ``irq`` against ``IRQ_ENABLE``, clears
   * - ``+test=streams``
     - streams of 1, 30, 44, 45, 89, 100, 134 and 135 rounds, defects in rounds
       0 to 7, crossings on both sides of every commit region, the sorted-order
       shape, 12 exports on one side of each commit region in every patch,
       back-to-back streams on one patch, one stream of 5,900 rounds
     - record rounds past 4095 and window indices past 255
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
       ``CTRL.enable`` low with a new stream and with a history that fills
     - a record is offered while held; with dispatch stopped, no record, the
       new stream's first beat and round 241 held, ``STATUS`` bit 16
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
       streams start again after each
     - core accesses inside the reset answer ERROR, fabric registers keep
       working, ``CTRL`` reads its reset value afterwards, the first access
       after the release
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
  for ``FIGURE window_cycles``.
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
* HREADYOUT is high and HRESP low while ``fab_rst_n`` is low, and ``irq`` is
  low from the second edge of a fabric reset.
* After reset no output is unknown, nor is ``cor_data`` while ``cor_valid`` is
  high, nor HRDATA at the end of a read.

The bench also asserts that its own source holds a beat unchanged until it is
taken.

Not covered
-----------

* Counter saturation, since no run reaches 2^32 events.
* The outcome of an event and a clear in the same cycle, which the bench does
  not aim at.
* Bank arbitration and round robin between engines, which show only through
  the cycle bound.
* The number of cycles between a beat and ``ing_ready`` falling, beyond the
  rated-load rule and the held-beat counts above.
* Unknown values in Verilator, which simulates two states. The four-state
  simulator and the gate-level runs of sign-off see them.
* Scan shift, since ``scan_en`` is held low.
* Metastability in the synchronizers, which simulation does not model.

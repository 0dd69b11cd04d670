Match engine
============

The match engine decodes one window at a time. It reads the window's
syndrome rows and seeds, builds the defect list, matches the list by sweeps
of mutual nearest neighbours and writes the window's records into its
matching bank, followed by the end record. A source window also writes its
crossing edges to the boundary bank of its patch as exports. The block holds
four engines of the same design (``wfu_engine``). The rules that decide what
is matched and which records follow are those of the Nakara-WFU interface
specification, sections Defect list, Matching and Records. This section
describes how one engine carries them out and how long it takes.

Structure
---------

=======================  =================================================================
Unit                     Function
=======================  =================================================================
``wfu_engine``           dispatch, clock gate, window registers, phase control, cycle count
``wfu_row_fetch``        row requests, row addresses, buffer reservation
``wfu_extract``          two-row buffer, one defect per cycle in order of y, then x
``wfu_seed_fetch``       seed reads from the boundary bank ahead of and behind the rows
``wfu_defect_list``      32 entries of (x, y, t) in flip-flops, count and overflow flag
``wfu_matcher``          32 distance lanes, nearest-lane search, matched flags, partners
``wfu_record_writer``    record scan, exports, end record, window summary
=======================  =================================================================

The whole engine runs on its own gated clock (instance ``u_clock_gate``).
The gate is enabled by ``dispatch_valid``, while the engine is busy and
while ``reset`` is high. ``idle`` is a register on the gated clock. An idle
engine sees a clock edge only when a dispatch is offered, so the dispatch
is taken on that same edge.

Ports
-----

==============================  ====  =====  ===================================================
Port                            Dir   Width  Function
==============================  ====  =====  ===================================================
``clk``, ``reset``              in    1      core clock, synchronous reset (active high)
``scan_en``                     in    1      opens the clock gate for scan shift
``dispatch_valid``              in    1      a window is offered
``dispatch``                    in    99     the window (``wfu_pkg::dispatch_t``)
``idle``                        out   1      high while no window is held, from a register
``rows_done``                   out   1      one-cycle pulse after the last row request is taken
``seeds_done``                  out   1      one-cycle pulse after the last seed read is taken,
                                             or after the dispatch edge when there are none
``window_done``                 out   1      one-cycle pulse with the end-record write
``done_info``                   out   28     patch, window index, record count, overflow,
                                             exports per side; valid with ``window_done``
``row_request_*``               out   12     valid, bank and address, held until ready
``row_request_ready``           in    1      the request is taken at this edge
``row_valid``, ``row_data``     in    129    a requested row, in request order
``boundary_request_*``          out   44     valid, write, bank, address and data, held until
                                             ready
``boundary_request_ready``      in    1      the request is taken at this edge
``boundary_read_valid``,        in    33     a seed word, in request order
``boundary_read_data``
``record_write``,               out   73     record write into the matching bank, always taken
``record_address``,
``record_data``
==============================  ====  =====  ===================================================

Every output comes from a register, except ``done_info``,
``boundary_request_valid`` and ``boundary_request_address``. ``done_info``
is wired from registers that keep their value until the next window. The
two boundary fields combine the seed and export request registers, one
gate deep.

Operation
---------

Dispatch
~~~~~~~~

A window is taken at an edge where ``dispatch_valid`` and ``idle`` are both
high. At that edge the engine stores the fields it needs later, starts the
row and seed fetch and clears the list. ``idle`` is low from the next cycle
until the edge that writes the end record.

Row fetch
~~~~~~~~~

Row ``i`` of the window lies at window time ``first_t + i``. Its address
comes from a (slot, offset) pair that starts at ``start_slot`` and
``start_offset``, with the offset wrapping from 14 to 0 into the next slot.
The bank is ``slot[2:0]`` and the address is
``slot[3] * 128 + patch * 15 + offset``. A request is presented only while
a row of the buffer is free for it. A buffer row counts as used from the
cycle its request is presented until the extractor has finished with the
row, so a row that arrives always has a place. The data is captured on
``row_valid`` alone, so the engine does not depend on the exact latency of
the crossbar.

With two buffer rows a row request can be presented every fourth cycle
under full contention, which is as often as the arbiter serves one engine.
Without contention two rows are in flight at a time and a window fetches
one row every 3.5 cycles.

Extraction
~~~~~~~~~~

The extractor works on the head row of the buffer. In each cycle the
lowest set bit in order of ``y``, then ``x``, is appended to the list at the
row's window time and cleared from the head. The row is finished in the
cycle that takes its last set bit, so a row with ``k`` defects takes ``k``
cycles and an empty row one cycle. Extraction waits until the first seeds
are in the list, which keeps the order seeds, rows, late seeds.

Seeds
~~~~~

A sink or closing window first reads ``seed_first_count`` words from slot
(``seed_first_parity``, right) of the patch's boundary bank and appends them
at ``t = 0``. These reads start at the dispatch and overlap the first row
requests. A sink window reads ``seed_last_count`` words from slot
(``seed_last_parity``, left) once the last row is extracted, and appends
them at ``t = 31``. The word address is
``(patch % 2) * 128 + parity * 64 + side * 32 + index``.

Defect list
~~~~~~~~~~~

The list holds 32 entries of ``x`` (4 bits), ``y`` (3 bits) and ``t``
(6 bits) in flip-flops. An entry is written one cycle after it is appended.
The count includes that pending write, so a full list is seen at once.

Matching
~~~~~~~~

The matcher carries out the greedy matching of the interface specification
as a series of sweeps. A sweep broadcasts every unmatched entry once, in
ascending list index. For the broadcast entry ``j`` each of the 32 lanes
computes its distance to ``j``, and a search over the lanes finds the
nearest one, the lowest index winning on equal distance. The broadcast
entry's best edge is that lane unless the boundary edge is strictly
shorter, because a defect edge wins a tie against the boundary.

A broadcast entry whose best edge is its boundary edge is matched at once.
Otherwise its partner is stored, and the pair is matched when the partner's
own stored partner is the broadcast entry and both are still unmatched.
Each such match is an edge of the greedy matching, because the set of
candidates only shrinks, so a best edge found earlier stays the smallest
edge at both of its ends. A sweep always matches at least one entry, the
one whose edge is the smallest of all, and the next sweep starts once the
last result of the sweep is resolved.

==========  =========================================================  =========
Stage       Work                                                       Registers
==========  =========================================================  =========
select      lowest unmatched index at or above the sweep pointer,       25
            list read
distance    ``|dx| + |dy| + |dt|`` in each lane, saturated above 7;     137
            boundary distance of the broadcast entry
nearest     smallest lane distance, lowest lane at it, comparison       12
            with the boundary distance
resolve     boundary or mutual check, partner and matched-flag update   224
==========  =========================================================  =========

Lane distances are kept as 3 bits and a far flag, because no edge longer
than the longest boundary edge (7) is ever taken. A lane is far while its
entry is matched or is the broadcast entry itself. The boundary distance is
``min(bs, bt)`` with ``bs = min(x + 1, 14 - x)`` and ``bt`` measured to an
open time edge at ``t = -1`` or ``t = 45``. The only loop closed within one
cycle is the matched-flag update of the resolve stage.

Records and exports
~~~~~~~~~~~~~~~~~~~

After matching, the record writer scans the list in ascending index. The
list is read through a register that is addressed by the writer's next
state, so every look at an entry takes one cycle.

* Sink and closing windows. An entry matched to its boundary gives a
  boundary record. An entry whose partner has a higher index gives an edge
  record, after a second look at the partner.
* Source windows. Only entries inside ``commit_low`` to ``commit_high``
  give records. The writer looks at the partner of each, and writes an edge
  record, a crossing edge with its export, or nothing if the partner is a
  committed entry of lower index.

The ``n``-th record goes to address ``record_slot * 33 + n`` and the end
record to ``record_slot * 33 + count``. Record rounds are
``base_round + t`` modulo 4096, and a crossing point takes
``base_round + commit_high`` (right) or ``base_round + commit_low``
(left). Exports are written in scan order, which is ascending index of the
commit-side defect on each side. A new export waits while the previous
one is not yet taken, and the end record waits until the last export is
taken, so a window never reports done with an export still pending.

End of window
~~~~~~~~~~~~~

The end record carries the cycles from the dispatch edge to the edge that
writes it. ``window_done`` is high in the cycle of that write and
``done_info`` is valid with it. ``idle`` rises at the next edge, and a
dispatch offered in the following cycle is taken.

Cycle budget
------------

Worst cases count four cycles per row request (three others served
first), five cycles per seed read and up to four waits per export. The
sweep bound assumes 32 entries of which only one is matched in each sweep.

=================================  ===============  ======================================
Phase                              Uncontended      Bound
=================================  ===============  ======================================
dispatch to first row request      1                1
row fetch, per row                 3.5              4
row pipeline and last extraction   7                7
extraction beyond one per row      0 to 31          one cycle per further defect in a row
seed reads, per group of 16        19               83
sweep of ``n`` entries             ``n + 3``        ``n + 3``
all sweeps                         1 to 625         625 (32 sweeps of 32 to 1 entries)
record scan                        1 or 2 a look    64 (source), 48 (sink, closing)
export waits                       0                64 (16 exports)
end record                         2                2
=================================  ===============  ======================================

While the first seeds are read, only the two buffer rows are fetched, so
the seed reads of a sink or closing window add to its row fetch.

=======================================  ===========  =============  =====
Window                                   Uncontended  Shared banks   Bound
=======================================  ===========  =============  =====
source, 45 rows, empty                   165          189
source, 45 rows, 32 entries              273          306            974
sink, 30 rows, 16 + 16 seeds             241          313            992
closing, 59 rows, 16 seeds, 32 entries   326          380            1,025
closing, 44 rows, 32 entries, 17 sweeps  496          517
=======================================  ===========  =============  =====

Each bound holds for every window of its kind, and each ingest write to a
bank that a row request waits for adds one cycle. The measured windows ran
in directed simulation. Under shared banks the row port served three other
busy engines in turn and the boundary bank accepted a request in 40% of the
cycles. A window of a detector that fires in every round fills its 32
entries with a chain that matches one pair a sweep. Such windows take up to
562 cycles in the bench's workload of run r34, as the chains of its
``worst`` run do. Every bound stays under the 1,200 cycles of the interface
specification.

Overflow and corner cases
-------------------------

Overflow. Entries beyond the 32nd set the overflow flag and are dropped,
whether they are defects or seeds. Once the list is full the extractor
finishes every row in one cycle, so a window flooded with defects takes
no longer than a sparse one.

Empty windows. A window without entries leaves the matcher in its first
cycle and writes only the end record.

Time edges. Where ``bs`` equals ``bt`` the time edge is the one taken, but
the distance is the same either way. The engine keeps no record of which
boundary an entry was matched to, because no record depends on it. A
committed entry of a source window has ``bt`` of 16 or more and is always
matched to its spatial boundary, and buffer entries give no boundary
record.

Cycle field. The count saturates at 4095.

Reset. A core reset during a window clears the engine's control state at
the next edge. The window gets no end record, and records already written
stay in the matching bank until they are overwritten. The crossbar must
not deliver rows or seed words requested before the reset.

Row count. Every window reads at least one row. A window dispatched with
a row count of 0 is matched and ended, but ``rows_done`` does not pulse.

Implementation
--------------

Synthesis at the slow corner with the 1.111 ns clock gives the figures
below, with every register kept under its own name. The paths that set the
period are the nearest-lane search, the matched-flag loop and the
extractor's clearing of the head row. The same logic also closes at 0.9 ns
by the synthesis estimate.

=======================  =======  =========
Unit                     Cells    Registers
=======================  =======  =========
``wfu_row_fetch``        183      32
``wfu_extract``          1,246    238
``wfu_seed_fetch``       134      27
``wfu_defect_list``      1,392    442
``wfu_matcher``          4,213    399
``wfu_record_writer``    642      146
``wfu_engine`` (rest)    327      81
total                    8,137    1,365
=======================  =======  =========

About a third of the cells are the lanes' distance logic. The list, the
row buffer and the partner registers take most of the rest, including the
inverter that each single-output flip-flop needs.

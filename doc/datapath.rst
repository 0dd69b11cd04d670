Datapath
========

The datapath carries detection rounds from the ingest port into the
syndrome history, hands windows to the four match engines, and returns
their records on the correction stream. It contains the ingest unit, eight
syndrome banks behind a row crossbar, four boundary banks behind a 4x4
crossbar, four matching banks, the scheduler and the commit unit. The
engines are described in :doc:`engine` and the control block in
:doc:`registers`.

==============================  =====================  ==============================================
Instance                        Module                 Contents
==============================  =====================  ==============================================
``u_ingest``                    ``wfu_ingest``         pin registers, skid buffer, tag and sequence
                                                       checks, history pointers, segment occupancy,
                                                       bank write
``g_syndrome[0..7].u_bank``     ``wfu_syndrome_bank``  ``fakeram_256x128``, address and read data
                                                       registers
``u_xbar``                      ``wfu_xbar``           per-bank arbiters, read select, engine-side
                                                       row registers
``g_boundary[0..3].u_bank``     ``wfu_boundary_bank``  ``fakeram7_256x32``, request and read data
                                                       registers
``u_boundary_xbar``             ``wfu_boundary_xbar``  per-bank arbiters, write and read selects
``g_match[0..3].u_bank``        ``wfu_match_bank``     ``fakeram_256x64``, engine write port and
                                                       commit read port
``u_sched``                     ``wfu_sched``          per-patch window state, dispatch
``u_commit``                    ``wfu_commit``         window table, block reads, output registers
==============================  =====================  ==============================================

Every macro sits in a wrapper as instance ``u_ram``. Every register that
needs a defined value after reset has a synchronous reset on ``reset``, the
registered output of the core reset synchronizer. Wide data registers that
are always written before they are read have none.

A wrapper registers a granted access (a read or a write) at edge 1 and
drives the macro at edge 2. The chip enable of an SRAM is asserted only in a
cycle with an access to that SRAM, and in every such cycle. It is low after
reset. Address, write enable and write data are loaded only with an access
and hold their values while the SRAM is idle.

Ingest
------

A beat is taken into the head register at an edge where ``ing_valid`` and
``ing_ready`` are both high. ``ing_ready`` comes from a register and is
ANDed at the pin with the inverse of the registered core reset. Because the
ready register is one cycle behind the head, a skid register catches the one
beat that can arrive while the head is held. The ready register falls only
when the skid register is full, and the head then takes the skid's beat
first. Bits 127 to 112 of ``ing_data`` are never registered.

In the cycle after it is taken, the head beat is checked against the state
of its patch and leaves the head at the next edge unless it is held.

=================================================  ============================================
Condition                                          Action
=================================================  ============================================
``ing_patch`` 8 or more, or its ``patch_enable``   dropped, ``event_tag_error``
bit clear
first beat of a stream while seven streams of the  held
patch wait for their closing windows
first round of a segment (offset 0) while the      held
segment slot is occupied
otherwise                                          stored; ``event_sequence_error`` if the
                                                   round tag differs from the expected one
=================================================  ============================================

A patch's stream is open from its first stored beat until a stored beat with
``ing_last``. The expected round tag is the received tag plus 1, modulo 256,
and is set by every stored beat, so the expected tag follows a wrong one. The
round number inside the unit never comes from the tag.

History
~~~~~~~

Each patch has a write pointer (slot, offset), slot 0 to 15 and offset 0 to
14, which counts rounds modulo 240. A stored round advances the offset, and
the slot after offset 14. The last round of a stream advances the slot
whatever the offset, so every stream starts on a segment boundary. A stream
round thus lies in slot ``(base + round / 15) mod 16`` at offset
``round mod 15``, where ``base`` is the slot of its first round.

=========  ============================================
Field      Value
=========  ============================================
bank       ``slot[2:0]``
row        ``slot[3] * 128 + patch * 15 + offset``
data       bits 111 to 0 of the round, 127 to 112 zero
=========  ============================================

Rows 120 to 127 and 248 to 255 of every syndrome bank are never used.

The write leaves the ingest from registers. The bank, row and valid bits
are presented to the crossbar in the cycle after the beat leaves the head,
and the round's data is loaded at the next edge into a write data register
that drives all eight macros. The write therefore reaches the array three
edges after the beat leaves the head register. The scheduler receives a
store event (patch, first, last, slot) from the same registers.

Segment occupancy
~~~~~~~~~~~~~~~~~

Every segment slot of every patch has two flags. The source flag is set when
the segment's first round is written and cleared when the source window that
reads it has fetched it. The shared flag is set as well when a sink or
closing window will also read the segment, and cleared by that window. A
slot is occupied while either flag is set. Segment ``j`` of a stream is read
as follows.

==============  =====================================  ==================================
Segment ``j``   Source reader                          Other reader (shared flag set)
==============  =====================================  ==================================
``3k``          source ``k``                           sink ``k - 1`` (``k`` > 0)
``3k + 1``      source ``k``                           none
``3k + 2``      source ``k``                           sink ``k``
==============  =====================================  ==================================

A segment at or beyond ``3K`` has no source window, because the stream ended
first. The closing window reads segments ``3K - 1`` onwards (from 0 for
``K = 0``) and clears both flags of every segment it reads, except the source
flag of segment ``3K - 1``, which source ``K - 1`` clears. The clears come
from the scheduler as one registered release per engine, which names the
patch and the slot ranges of each flag kind, after the engine's
``rows_done``.

Row crossbar and syndrome banks
-------------------------------

Each syndrome bank has one port and an arbiter of its own. An engine
requests one bank at a time. In a cycle with an ingest write to the bank,
no engine is granted. Otherwise the bank grants exactly one engine if any
requests it, namely the first requester in the bank's current order, and no
engine if none does. The order changes only with a grant, to the one below.

=======================  ========================
Last grant of the bank   Order of the next grant
=======================  ========================
engine 0                 1, 2, 3, 0
engine 1                 2, 3, 0, 1
engine 2                 3, 0, 1, 2
engine 3, or reset       0, 1, 2, 3
=======================  ========================

A waiting request is therefore served after at most three grants to other
engines, plus the ingest writes to that bank. The order is decoded into six
registered order bits per bank, one for each pair of engines, so a grant is
one AND-OR level behind the requests. ``row_request_ready`` is the OR of an
engine's grants over the eight banks.

=======  =======================================================  ===================
Edge     Register                                                 Place
=======  =======================================================  ===================
0        engine request held; grant in the cycle before edge 1    engine, arbiter
1        address, chip enable and write enable                    bank
2        array read (write data from the ingest register)         macro
3        read data, loaded only after a read                      bank
4        selected row, loaded only when a row arrives             crossbar, engine side
5        row register of the engine                               engine
=======  =======================================================  ===================

A row therefore reaches ``row_valid`` and ``row_data`` four edges after the
granting edge, counting the granting edge as edge 1. The grant travels with
the read as a one-hot owner field over edges 1 to 3, and at edge 4 each
engine's register takes the AND-OR of the eight banks' read data under the
owner bits. The select is built as AND gates at the banks and OR trees along
the bank row. Bits 127 to 112 of ``row_data`` are tied to zero.

Boundary banks
--------------

Bank ``b`` holds the export slots of patches ``2b`` and ``2b + 1``. The
engine computes the address, and the bank stores 32-bit entries whose format
is given in :doc:`engine`.

=============  ==============================================
Address bits   Field
=============  ==============================================
7              ``patch mod 2``
6              parity, the source window index ``k`` mod 2
5              side, 0 left and 1 right
4 to 0         export index, 0 to 31
=============  ==============================================

Boundary crossbar
~~~~~~~~~~~~~~~~~

An engine requests only the bank of its window's patch (``patch[2:1]``), one
word at a time, and holds each request until ``boundary_request_ready``. Two
engines can therefore meet on bank ``b`` only while both hold windows of
patches ``2b`` and ``2b + 1``, possibly of the same patch. A window requests
the bank in the phases below and in no other.

=========  ================================  ================================================  =======
Window     Phase                             Requests                                          Words
=========  ================================  ================================================  =======
sink,      from the cycle after dispatch,    reads of slot (``seed_first_parity``, right),     0 to 16
closing    beside the first row requests     one a cycle
sink       after the last row is extracted   reads of slot (``seed_last_parity``, left), one   0 to 16
                                             a cycle
source     record scan, after matching       a write for each crossing edge, at most one       0 to 16
                                             every second cycle
=========  ================================  ================================================  =======

A source window is dispatched only after every earlier window of its patch
has loaded its seeds, so an export never meets a read of the slot it
overwrites. Four engines that export at once ask for up to two words a
cycle, and four engines that read seeds for four.

Each bank has an arbiter of its own with the rule of the syndrome banks and
no ingest writes. In every cycle in which the bank is requested, it grants
exactly one engine, the first requester in the bank's current order. Reads
and writes are served alike, so every such cycle is an access. The order
changes only with a grant.

=======================  ========================
Last grant of the bank   Order of the next grant
=======================  ========================
engine 0                 1, 2, 3, 0
engine 1                 2, 3, 0, 1
engine 2                 3, 0, 1, 2
engine 3, or reset       0, 1, 2, 3
=======================  ========================

As in the row crossbar, the order is held in six registered order bits per
bank, one for each pair of engines.

A waiting request is served after at most three grants to other engines,
which is at most three cycles of waiting. Let the waiting engine stand at
place ``p`` (0 to 3) of the current order. A grant to an engine at place
``q < p`` makes that engine the last grant, and the waiting engine then
stands at place ``p - q - 1``. Because the bank grants in every cycle in
which it is requested, the place falls by at least one in each cycle of
waiting and reaches 0 after three cycles at most. ``boundary_request_ready``
is therefore high at the latest in the fourth cycle of a request, counted
from the cycle in which ``boundary_request_valid`` rises, or from the cycle
after the previous grant when the engine keeps it high for its next word.
The bound is reached when all four engines request one bank and the
waiting engine stands last.

The granted address, write enable and write data are registered at the bank
at edge 1, the array is accessed at edge 2 and the read data register is
loaded at edge 3. The read data goes to the engine through the read select
without a further register, so it is seen on ``boundary_read_valid`` and
``boundary_read_data`` in the cycle after edge 3 and captured by the engine
at edge 4.

Matching banks
--------------

Matching bank ``e`` belongs to engine ``e``. It is cut into seven window
slots of 33 rows: slot ``s`` holds its records at rows ``33s`` to
``33s + record_count - 1`` and the end record at ``33s + record_count``.
Rows 231 to 255 are unused.

An engine write is always taken. A commit read is granted in a cycle without
an engine write to that bank. Both are registered at edge 1, the array is
accessed at edge 2, and the read data register is loaded at edge 3.

Scheduler
---------

The scheduler follows each patch's stream through its windows and hands one
window at a time to an idle engine. Per patch it keeps the next source window
``k`` (its first round modulo 4096, first slot, window index and commit
sequence number), the rounds stored beyond round ``45k``, whether a sink is
due next, the end of the stream, and the export counts and a done flag of the
last source window of each parity.

A stream that starts before the previous stream's closing window is built
joins a queue of up to six streams per patch, which keeps the number of
rounds stored and the end of each. The newest queued stream counts its
rounds in a register of its own and is the only one that can still be
running, so five entries per patch hold the round counts of the others.
The building of a closing window hands
the patch to the oldest queued stream, whose first segment is the one after
the closed stream's last, because every stream ends on a segment boundary.
The ingest counts the streams of each patch from their first store until the
build of their closing window, and holds a first beat while the count is
seven. Windows of a patch stay in stream order, so the queued streams wait
behind the closing window, and a queued stream's source 0 still waits for
that window's seed load.

Dispatch order
~~~~~~~~~~~~~~

Windows of a patch are dispatched in the order source 0, source 1, sink 0,
source 2, sink 1 and so on, and the closing window last. The next window is
ready under these conditions.

=========  ====================================================================
Window     Ready when
=========  ====================================================================
source k   rounds ``45k`` to ``45k + 44`` are stored, and every window of the
           patch already dispatched has loaded its seeds
sink k     sources ``k`` and ``k + 1`` are done (their export counts known)
closing    the stream has ended with fewer than 45 rounds beyond ``45K``, and
           source ``K - 1`` is done when ``K`` > 0
=========  ====================================================================

A source window reuses the export slots of the source two before it, so the
rule on seed loads keeps it from overwriting exports that a sink has not yet
read. Every engine pulses ``seeds_done`` for each window, at once for a
window without seeds, so the rule needs only one pending bit per engine.

Among ready windows of different patches, the one that became ready first is
dispatched first, and ties go to the lower patch. An 8x8 age matrix records
the order in which patches became ready. A window is given to the lowest
idle engine whose matching bank has a free window slot, in the lowest free
slot. ``CTRL.enable`` low stops dispatch and nothing else.

A dispatch takes a pick cycle (patch, engine and slot are registered), a
build cycle (the window's fields are computed and registered with
``dispatch_valid`` of that engine) and at least two settle cycles, during
which the engine takes the window and the readiness of the patch is
recomputed. At most one window is dispatched every four cycles.

Window fields
~~~~~~~~~~~~~

For a stream of ``n`` rounds, ``K = floor(n / 45)``. Rounds are modulo 4096,
window indices modulo 256. Start offsets are always 0.

=======================  ======================  =======================  =========================
Field                    source k                sink k                   closing
=======================  ======================  =======================  =========================
``window_index``         ``2k``                  ``2k + 1``               ``2K - 1``, or 0 if K = 0
``base_round``           ``45k``                 ``45k + 29``             ``45(K-1) + 29``, or 4095
``start_slot``           ``base + 3k``           ``base + 3k + 2``        ``base + 3K - 1``, or base
``row_count``            45                      30                       ``n - 45K + 15``, or ``n``
``first_t``              0                       1                        1
``left_open``            ``k > 0``               0                        0
``right_open``           1                       0                        0
``commit_low``           15, or 0 for k = 0      1                        1
``commit_high``          29                      30                       ``row_count``
first committed round    ``45k + 15``, or 0      ``45k + 30``             ``45(K-1) + 30``, or 0
last committed round     ``45k + 29``            ``45k + 59``             ``n - 1``
seeds at ``t = 0``       none                    right of source k        right of source K - 1
seeds at ``t = 31``      none                    left of source k + 1     none
``export_parity``        ``k mod 2``             0                        0
=======================  ======================  =======================  =========================

Here ``base`` is the slot of the stream's first round, and slots are modulo
16. The seed parities are ``k mod 2`` for the exports of source ``k``, and
the seed counts are the export counts that source reported in its
``done_info``.

Release of segments
~~~~~~~~~~~~~~~~~~~

At dispatch the scheduler stores with the engine the slot ranges whose flags
the window clears. ``rows_done`` sends them to the ingest one cycle later.

=========  ==============================  ===============================
Window     Source flags cleared            Shared flags cleared
=========  ==============================  ===============================
source k   its three slots                 none
sink k     none                            its two slots
closing    its slots from ``3K`` on        all its slots
=========  ==============================  ===============================

The closing window reads ``ceil((n - 45K) / 15)`` segments beyond ``3K``,
and segment ``3K - 1`` as well when ``K`` > 0.

Commit
------

The commit unit keeps one entry for each window slot of the four matching
banks, 28 in all. An entry is reserved with the patch and a commit sequence
number when the window is dispatched, becomes finished with the record count
at the engine's ``window_done``, and is freed once its end record has been
read out of the bank. ``slot_free`` to the scheduler is the set of free
entries.

The sequence number counts a patch's windows in commit order, across
streams, modulo 64. Window indices restart with each stream and cannot order
windows of consecutive streams. A patch never has more than 28 windows
outstanding, so the numbers cannot alias. A finished entry whose number is
the next of its patch is a candidate. The candidates are registered, and one
is picked in round robin over the entries. Only a candidate can be picked,
so the pick always names one of the 28 entries, and the entry's patch and
record count are read from the table in the cycle after the pick. Its
``record_count + 1`` rows are read in turn, so a window leaves as one block
with the end record last, and the next block starts only after that.

======  ===============================================================
Edge    Step
======  ===============================================================
0       read request, granted in a cycle without an engine write
1       address and chip enable at the matching bank
2       array read
3       read data register of the bank
4       output register, or the holding register if the output is full
======  ===============================================================

The output register drives ``cor_valid`` (ANDed with the inverse of the
registered core reset) and ``cor_data``. Its load enable is ``cor_ready`` OR
an empty output register, so the receiver may wait for ``cor_valid`` before
it raises ``cor_ready``. The holding register takes a record that arrives
while the output register is full and not taken, and feeds the output
register first. A read is issued only while the reads in flight and the
records in the two registers number fewer than two, so no record is ever
dropped. A block of ``m`` records leaves in about ``2.5m`` cycles.

``event_window`` is a registered pulse after an end record is taken on the
correction stream, and ``event_overflow`` pulses with it when the end
record's overflow bit is set.

Flow control
------------

``ing_ready`` falls only when a beat is held and another beat has already
been caught by the skid register. A beat is held while the segment slot it
opens is occupied, or while it starts a stream and seven streams of its
patch wait for their closing windows. Beats of other patches wait behind the
held beat. ``STATUS`` bit 16 shows a held beat.

Under the rated load neither hold occurs, at any spacing of the eight rounds
within the microsecond and whatever the lengths of the streams. When all
eight streams end in one microsecond, up to 24 windows are released at once
(the last source, sink and closing window of each patch), and the four
engines take some microseconds to dispatch them all. At the engine's bounds
the last closing window is built 5.5 us after the streams end (the plan,
section Rates and sizes). A patch starts at most one stream per microsecond,
so its seventh later stream starts at least 6 us after the last round, and
no first beat is held.

When ``cor_ready`` stays low, finished windows stay in their slots, the
scheduler finds no engine with a free slot, windows stop being dispatched,
segments stop being released, and ingest holds. Nothing is dropped at any
step. Under the rated load the history holds about 240 us of rounds, so a
window waits for a slot for far less time than that.

Resets
------

A core reset clears every stream, window, age and arbiter state, the
occupancy flags, the commit table and the output registers. ``ing_ready``
and ``cor_valid`` are low from the first edge at which the registered core
reset is high, through the AND gates at the pins. The macros are not
cleared, and no word is read before it has been written, because a window
reads only rounds stored in the same stream and the commit unit reads only
rows of finished windows. The engines are reset with the rest of the core
and a window cut by the reset sends no end record. After the reset every
patch starts a new stream with its first beat, in slot 0.

Corner cases
------------

* A stream of fewer than 45 rounds has only a closing window, which reads
  all its rounds with ``first_t`` 1 and ``base_round`` 4095, so window time
  ``t`` is the round plus 1.
* A stream of exactly ``45K`` rounds ends with a closing window of 15 rounds
  (segment ``3K - 1``). The next stream of the patch starts in the following
  slot.
* A new stream may start while the previous one still has windows to
  dispatch. Its windows follow the previous stream's closing window, and its
  source 0 still waits until that closing window has loaded its seeds,
  because both use the export slots of parity 0 or 1.
* A beat with a bad tag is dropped in the cycle after it is taken and never
  holds the ingest. Its ``ing_last`` is ignored.
* The scheduler names the engine's patch and window kind from its own
  records, not from ``done_info``, so only the export and record counts are
  taken from the engine.
* ``CTRL.enable`` low lets the ingest fill the history. Streams then hold
  at their occupied slots and resume when dispatch resumes.

Size
----

Registers per unit, counted after a generic mapping with the hierarchy kept.

=======================  =========  ===========================================
Unit                     Registers  Largest parts
=======================  =========  ===========================================
``u_ingest``             937        head and skid beats (250), write stage and
                                    write data (231), occupancy flags (256)
``u_xbar``               596        engine-side rows (452), owners and order
``g_syndrome`` (8)       984        read data (112 each)
``u_boundary_xbar``      72         owners and order
``g_boundary`` (4)       300        write and read data
``g_match`` (4)          556        write and read data
``u_sched``              1,220      stream queues (416), per-patch window
                                    state, dispatch register, age matrix
``u_commit``             754        window table (476), output and holding
                                    registers (130)
=======================  =========  ===========================================

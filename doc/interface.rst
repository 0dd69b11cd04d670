Nakara-WFU interface specification
==================================

The temporal-window fusion unit (WFU) decodes one stabilizer basis of eight
distance-15 surface-code patches. Detection-event rounds arrive on the ingest
port, are decoded in overlapping time windows by four match engines, and leave
as matching edges on the correction stream. Configuration and status sit
behind an AHB-Lite slave on the fabric clock.

Everything that can be seen at the ports and registers is defined here. The
reference model (``model/``) follows this document, and the testbench checks
the RTL against the model.

Parameters
----------

============================  ========  ========================================
Name                          Value     Meaning
============================  ========  ========================================
``NUM_ENGINES``               4         match engines (accepted range 3 to 5)
``NUM_PATCHES``               8         patches served, ``2 * NUM_ENGINES``
``WINDOW_DEFECTS``            32        defect list entries of one engine
``SEGMENT_ROUNDS``            15        rounds in one segment
``HISTORY_SEGMENTS``          16        segments kept per patch
============================  ========  ========================================

Only ``NUM_ENGINES = 4`` keeps the bank organization below. Another value
changes the number of banks and must be reviewed first.

Ports
-----

=================  ====  ======  ========  ==========================================
Port               Dir   Width   Clock     Function
=================  ====  ======  ========  ==========================================
``core_clk``       in    1       --        core clock, 1.111 ns
``core_rst_n``     in    1       async     core reset, active low
``fab_clk``        in    1       --        fabric clock, 2.0 ns, asynchronous to core
``fab_rst_n``      in    1       fab_clk   AHB-Lite HRESETn, active low
``ing_valid``      in    1       core_clk  ingest beat valid
``ing_ready``      out   1       core_clk  ingest beat ready
``ing_data``       in    128     core_clk  detection events of one round
``ing_patch``      in    4       core_clk  patch tag
``ing_round``      in    8       core_clk  round tag
``ing_last``       in    1       core_clk  last round of the patch's stream
``cor_valid``      out   1       core_clk  correction record valid
``cor_ready``      in    1       core_clk  correction record ready
``cor_data``       out   64      core_clk  correction record
``ahb_hsel``       in    1       fab_clk   AHB-Lite HSEL
``ahb_haddr``      in    12      fab_clk   AHB-Lite HADDR
``ahb_htrans``     in    2       fab_clk   AHB-Lite HTRANS
``ahb_hwrite``     in    1       fab_clk   AHB-Lite HWRITE
``ahb_hsize``      in    3       fab_clk   AHB-Lite HSIZE
``ahb_hwdata``     in    32      fab_clk   AHB-Lite HWDATA
``ahb_hready``     in    1       fab_clk   AHB-Lite HREADY
``ahb_hrdata``     out   32      fab_clk   AHB-Lite HRDATA
``ahb_hreadyout``  out   1       fab_clk   AHB-Lite HREADYOUT
``ahb_hresp``      out   1       fab_clk   AHB-Lite HRESP
``irq``            out   1       fab_clk   interrupt, active high, level
``scan_en``        in    1       --        scan shift enable
``scan_in``        in    17      --        scan chain inputs
``scan_out``       out   17      --        scan chain outputs
=================  ====  ======  ========  ==========================================

Every output is driven by a register (``ing_ready`` and ``cor_valid`` by a
register ANDed with the registered core reset). Data inputs are registered at
the pins. The handshake inputs ``cor_ready`` and ``ahb_htrans``, ``ahb_hsel``,
``ahb_hready``, ``ahb_haddr``, ``ahb_hwrite`` and ``ahb_hsize`` feed the
output registers' load logic directly.

Scan chains 0 to 15 are clocked by ``core_clk`` and chain 16 by ``fab_clk``.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. The chains are
stitched in the layout. ``scan_en`` must be held low in functional operation.
It also opens every clock gate.

Ingest
------

A beat is transferred at a rising edge of ``core_clk`` where ``ing_valid`` and
``ing_ready`` are both high. While ``ing_valid`` is high and the beat has not
been taken, the source must hold the beat unchanged. ``ing_ready`` can be
high while ``ing_valid`` is low.

Detection events. Bit ``i`` of ``ing_data`` (0 to 111) is the detector at
``x = i mod 14`` and ``y = i / 14``, so ``x`` runs 0 to 13 and ``y`` 0 to 7.
Bits 127 to 112 are ignored.

Patch tag. A beat whose ``ing_patch`` is 8 or more, or names a patch whose
``CTRL.patch_enable`` bit is clear, is taken and dropped. It counts in
``TAG_ERRORS`` and sets ``IRQ_STATUS.tag_error``. Its ``ing_last`` is ignored.
A held beat is checked again in every cycle, so it is dropped if its
``patch_enable`` bit is cleared while it waits.

Streams. The first accepted beat of a patch after a core reset, or after a
beat of that patch with ``ing_last`` set, starts a stream. Its rounds are
numbered 0, 1, 2 and so on in arrival order. The beat with ``ing_last`` set is
the last round of the stream. A stream may be of any length from 1 round up.

Round tag. The round tag of the first beat of a stream is taken as given.
Every later beat is expected to carry the previous beat's tag plus 1, modulo
256. A beat whose tag differs is still stored as the next round of the stream.
It counts in ``SEQUENCE_ERRORS``, sets ``IRQ_STATUS.sequence_error``, and the
expected tag then follows the received one. Round numbers inside the unit come
from the arrival count, never from the tag.

Flow control. ``ing_ready`` is low only

* while the core is in reset;
* while a beat is held because its patch's history is full, that is, the
  segment that the round would be written to is still needed by a window that
  has not finished reading it (16 segments, 240 rounds, are kept per patch);
* while a beat that starts a new stream is held because seven streams of its
  patch are still waiting for their closing windows to be dispatched (the
  stream being cut into windows and six queued behind it).

Beats leave the port in arrival order, so a held beat also holds the beats of
other patches behind it.

Under the rated load (eight patches, one round per patch per microsecond at
any spacing within the microsecond, back to back included, ``cor_ready``
high) ``ing_ready`` never falls outside reset, whatever the lengths of the
streams and wherever they end and start.

Windows
-------

Time is cut into segments of 15 rounds. Segment ``s`` of a stream holds
rounds ``15s`` to ``15s + 14``. Three kinds of window are decoded, each on one
engine. Inside a window every defect has a window time ``t``.

=========  ======================================  ========================  ==============  ======================
Window     Rounds read                             Window time               Time edges      Committed rounds
=========  ======================================  ========================  ==============  ======================
source k   ``45k`` to ``45k + 44``                 ``t = round - 45k``       left open for   ``45k + 15`` to
                                                   (0 to 44)                 k > 0, closed   ``45k + 29``; source 0
                                                                             for k = 0;      commits 0 to 29
                                                                             right open
sink k     ``45k + 30`` to ``45k + 59``,           ``t = round - 45k - 29``  closed          ``45k + 30`` to
           seeds at ``t = 0`` and ``t = 31``       (1 to 30)                                 ``45k + 59``
closing    ``45(K-1) + 30`` to ``n - 1`` for       ``t = round - 45(K-1)     closed          all rounds read
           K > 0, seeds at ``t = 0``;              - 29``; for K = 0,
           ``0`` to ``n - 1`` for K = 0            ``t = round + 1``
=========  ======================================  ========================  ==============  ======================

Here ``n`` is the length of the stream and ``K = floor(n / 45)`` is the number
of complete source windows. Source k exists for k = 0 to K - 1, sink k for
k = 0 to K - 2, and every stream ends with exactly one closing window, which
reads from 15 to 59 rounds (1 to 44 when K = 0). Every round of a stream is
committed by exactly one window.

The rounds of a source window split into the left buffer (``t`` 0 to 14, for
k > 0), the commit region (``t`` 15 to 29, or 0 to 29 for source 0) and the
right buffer (``t`` 30 to 44).

Windows of a patch are committed, and appear on the correction stream, in this
order: source 0, sink 0, source 1, sink 1, and so on, up to source K - 1 and
then the closing window. The window index in the end record counts in this
order from 0 for each stream, modulo 256.

Defect list
-----------

Each window builds a list of at most 32 defects. A defect is a set detection
bit at ``(x, y, t)``, or a seed. Entries are taken in this order:

1. for a sink or a closing window, the seeds at ``t = 0``: the right-side
   exports of the preceding source window, in the order they were written;
2. the set bits of the rows read, in order of ``t``, then ``y``, then ``x``;
3. for a sink window, the seeds at ``t = 31``: the left-side exports of the
   following source window, in the order they were written.

The list index of an entry is its position, 0 to 31. A window whose entries
number more than 32 is an overflow: the first 32 are decoded and the rest are
ignored. The end record carries the overflow flag, ``OVERFLOW_COUNT``
increments and ``IRQ_STATUS.overflow`` is set.

Matching
--------

Distance between entries ``a`` and ``b`` is
``|xa - xb| + |ya - yb| + |ta - tb|``.

Boundary distance of an entry is the smaller of its spatial distance
``bs = min(x + 1, 14 - x)`` and its time distance ``bt`` to the nearer open
time edge of the window (``t + 1`` to an open left edge, ``45 - t`` to an
open right edge). An entry whose window has no open time edge has
``bt`` infinite. Where ``bs = bt`` the time edge is taken. The spatial
boundary is the west one for ``x`` 0 to 6 and the east one for ``x`` 7 to 13.

Each entry also has a boundary edge of that distance, whose partner index is
32. Edges are ordered by the key (distance, lower index, higher index), which
is a strict total order. The matching is the greedy one over that order: take
the smallest edge whose entries are both unmatched (the boundary never counts
as matched), match them, and repeat until no entry is unmatched. Note that a
defect-to-defect edge wins a tie against either entry's boundary edge.

Because every boundary distance is at most 7, no edge longer than 7 is ever
matched. A commit-region defect of a source window has ``bt`` of at least 16,
so it is never matched to a time edge.

Records from a source window
----------------------------

For source window k, with ``C`` its commit region, ``L`` its left buffer and
``R`` its right buffer:

===========================================  ==========================================
Match                                        Result
===========================================  ==========================================
two entries in ``C``                         edge record between them
``a`` in ``C``, ``b`` in ``R``               edge record from ``a`` to the crossing point
                                             ``(xa, ya, 45k + 29)``; right-side export
                                             ``(xa, ya)``
``a`` in ``C``, ``b`` in ``L``               edge record from ``a`` to the crossing point
                                             ``(xa, ya, 45k + 15)``; left-side export
                                             ``(xa, ya)``
``a`` in ``C`` to its spatial boundary       boundary record
both entries in buffers, or a buffer entry   nothing
to a boundary or time edge
===========================================  ==========================================

The crossing point lies on the last round of the commit region that the edge
leaves, at the commit-side defect's ``x`` and ``y``. The sink window that
commits the buffer round reads the buffer defect again and starts from a
seed at the same point, so the two windows' records together join the two
defects and no correction is applied twice.

Exports of one side are written in ascending list index of their
commit-side defect. A source window makes at most 16 exports, because each
takes two of its 32 entries, so a sink window holds at most 32 seeds.

Records from sink and closing windows
-------------------------------------

Every match gives a record: an edge record between two entries, or a
boundary record. A seed's coordinates are ``(x, y)`` as exported and its
round is the round of its crossing point (``45k + 29`` at ``t = 0``,
``45k + 60`` at ``t = 31``).

Correction stream
-----------------

A record is transferred at a rising edge of ``core_clk`` where ``cor_valid``
and ``cor_ready`` are both high. ``cor_valid`` can rise whether or not
``cor_ready`` is high, and once high it stays high, with ``cor_data``
unchanged, until the record is taken.

The records of one window appear together, in any order, followed by the
window's end record. Windows of one patch appear in commit order. Windows of
different patches can come in any order between each other. No record is
lost or sent twice.

All rounds in records are stream rounds modulo 4096.

=========  ===========  =====================================================
Record     Bits         Field
=========  ===========  =====================================================
any        63:62        type: 0 edge, 1 boundary, 3 end
any        61:59        patch
edge       58:55        x of the first end
edge       54:52        y of the first end
edge       51:40        round of the first end
edge       39:36        x of the second end
edge       35:33        y of the second end
edge       32:21        round of the second end
edge       20:0         zero
boundary   58:55        x
boundary   54:52        y
boundary   51:40        round
boundary   39           boundary side: 0 west, 1 east
boundary   38:0         zero
end        58:51        window index
end        50:49        window kind: 0 source, 1 sink, 2 closing
end        48:43        record count (edge and boundary records of the window)
end        42           overflow
end        41:30        first committed round
end        29:18        last committed round
end        17:6         engine cycles from dispatch to the end record,
                        saturating at 4095
end        5:0          zero
=========  ===========  =====================================================

In an edge record the first end is the entry with the lower list index. For a
crossing edge the first end is the commit-side defect and the second end is
the crossing point. The cycle field of the end record is a measurement and is
not predicted by the reference model.

An engine decodes any window within 1,200 core cycles of its dispatch,
including row reads shared with three other engines and the ingest writes of
the rated load. The cycle field shows this.

Clocks and resets
-----------------

``core_clk`` and ``fab_clk`` are asynchronous. No register of one domain is
clocked by the other.

Core reset. ``core_rst_n`` is asynchronous. It passes a two-register
synchronizer in the core domain, assertion and release alike, and the
registered result resets every core register synchronously. So the core
enters reset two to three ``core_clk`` edges after ``core_rst_n`` falls and
leaves it two to three edges after it rises. ``ing_ready`` and ``cor_valid``
are low from the first edge at which the core is in reset, and change only at
``core_clk`` edges. Every clock gate is open during reset, so that gated
registers see it. ``core_rst_n`` must stay low for at least 16 ``core_clk``
cycles. A core reset clears every stream, window, count, pending interrupt
bit and the ``CTRL`` register. Memories are not cleared, and no memory word
is read before it has been written. The fabric side and ``irq`` keep running.
A window cut by the reset gets no end record. Its records already sent must
be discarded by the receiver, which shares the core reset. After the reset
the first beat of each patch starts a new stream.

Fabric reset. ``fab_rst_n`` is HRESETn, released synchronously to
``fab_clk`` by the system. It resets the AHB-Lite slave and ``IRQ_ENABLE``
directly, as an ordinary synchronous reset, so the slave leaves reset on the
same edge as its master. It must stay low for at least 4 ``fab_clk`` cycles.
The core keeps decoding with its configuration unchanged. A core access in
flight is abandoned on both sides and has no effect in the core unless it had
already been acknowledged.

While the core is in reset, as seen from the fabric side, every core access
(marked "core" in the register table) completes at once with an ERROR
response. An access that is waiting for the core when the core reset begins
also ends with ERROR.

AHB-Lite slave
--------------

The slave is an AHB-Lite completer with a 12-bit address. A transfer is
taken at a ``fab_clk`` edge where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY
response.

* Only word transfers are supported: ``ahb_hsize`` other than 2, or
  ``ahb_haddr[1:0]`` not 0, gives an ERROR response and no effect, at any
  address, mapped or not.
* An unmapped word address reads 0 and ignores writes, with OKAY.
* Fabric registers answer with no wait state. A read whose address phase
  meets the data phase of a write to the same register returns the written
  value.
* Core registers are reached through a four-phase handshake and answer with
  wait states. A core access takes at most 24 ``fab_clk`` cycles. It takes
  effect in the core exactly once.
* An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low.
  ``ahb_hrdata`` is 0 for writes and errors.

======  ==================  ======  ======  =============================================
Offset  Register            Access  Domain  Contents
======  ==================  ======  ======  =============================================
0x000   ``ID``              RO      fabric  0x5746_5501
0x004   ``CTRL``            RW      core    bit 0 ``enable`` (reset 1): windows are
                                            dispatched while set; bits 15:8
                                            ``patch_enable`` (reset 0xFF)
0x008   ``STATUS``          RO      core    bits 3:0 engine busy (bit e is high from a
                                            dispatch to engine e until its end record is
                                            written); bits 15:8 stream open per patch;
                                            bit 16 ingest holding a beat
0x00C   ``IRQ_STATUS``      RO/W1C  fabric  bit 0 ``overflow``, bit 1 ``tag_error``,
                                            bit 2 ``sequence_error``; a write is a core
                                            access that clears the written bits
0x010   ``IRQ_ENABLE``      RW      fabric  the same bits (reset 0)
0x014   ``COMMAND``         WO      core    bit 0 clears the four counters below
0x020   ``OVERFLOW_COUNT``  RO      core    windows with overflow
0x024   ``TAG_ERRORS``      RO      core    beats dropped for their patch tag
0x028   ``SEQUENCE_ERRORS`` RO      core    beats whose round tag was out of sequence
0x02C   ``WINDOW_COUNT``    RO      core    end records sent
======  ==================  ======  ======  =============================================

Bits that the table does not name read 0 and ignore writes. Counters are
32 bits and saturate. ``IRQ_STATUS`` reads the core's pending
bits through two-register synchronizers, so a read can lag an event by a few
cycles. ``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE``
are both set, and comes from a ``fab_clk`` register. ``CTRL.enable`` low stops
new dispatches only: ingest goes on until the history is full.

Where requests meet
-------------------

===============================================  =========================================
Meeting                                          Outcome
===============================================  =========================================
ingest write and an engine read on one bank      the write goes first, the read waits
several engine reads on one bank                 round robin between engines; each read
                                                 waits at most three others
engine writes and commit reads on one            the engine write goes first
matching bank
export writes and seed reads on one boundary     served in turn; at most four requests wait
bank
two windows ready for one idle engine            the one that became ready first (a sink
                                                 once both its sources are done); ties go
                                                 to the lower patch
records of two patches ready for the stream      any order, whole windows at a time
AHB-Lite write then read of one register         the read returns the written value
core event and a counter clear in one cycle      the clear wins, the event is not counted
core event and an IRQ_STATUS clear of its bit    the event wins, the bit stays set
===============================================  =========================================

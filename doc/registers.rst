Control block
=============

The control block, ``wfu_control``, connects the AHB-Lite slave on
``fab_clk`` with the configuration and status registers on ``core_clk``. The
slave answers fabric registers itself and reaches core registers through one
four-phase handshake. The register map and the response rules are given in
the interface specification, section "AHB-Lite slave". This section gives
the timing of accesses, the handshake and the behaviour of each reset.

==================  ========  ==========================================================
Module              Clock     Contents
==================  ========  ==========================================================
``wfu_regs``        fabric    address decode, response registers, ``IRQ_ENABLE``,
                              ``irq``, the held access (write, word index, write data)
``wfu_handshake``   both      request, acknowledge, their synchronizers and the core
                              side's read data register
``wfu_core_regs``   core      ``CTRL``, pending interrupt bits, the four counters,
                              read multiplexer
``wfu_sync``        either    two-register synchronizer of one bit, no reset
``wfu_reset_sync``  core      synchronizer of ``core_rst_n``, both edges
``wfu_clock_gate``  core      wrapper of the kit's integrated clock gate
==================  ========  ==========================================================

Access timing
-------------

The address-phase signals drive the next values of ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` directly, so a fabric register is read in
the data phase that follows its address phase. Cycle counts below run from
the edge that takes the address phase to the edge that ends the data phase.

===========================================  ==============  ========  ======================
Transfer                                     Data phase      Response  ``hrdata``
===========================================  ==============  ========  ======================
IDLE or BUSY                                 1 cycle         OKAY      0
``ID``, ``IRQ_STATUS`` read, ``IRQ_ENABLE``  1 cycle         OKAY      register
unmapped word                                1 cycle         OKAY      0
size other than word, or unaligned           2 cycles        ERROR     0
core register, core out of reset             6 to 12 cycles  OKAY      register, 0 for writes
core register, core in reset                 2 cycles        ERROR     0
===========================================  ==============  ========  ======================

A read of ``IRQ_ENABLE`` whose address phase meets the data phase of a write
to it returns the write data. A read of a core register after a write to it
is itself a core access and starts only after the write has completed, so it
returns the written value. A write to a read-only core register (``STATUS``,
a counter) and a read of ``COMMAND`` are core accesses with no effect. A
read of ``COMMAND`` returns 0.

A core access lasts 6 to 8 cycles when the handshake is idle. The count
depends on the phase of the two clocks and on whether a synchronizer
resolves late. The worst case, 12 cycles, arises when the access directly
follows another core access and must first wait for the previous acknowledge
to fall. The table takes the worst phase at each crossing and one late
resolution at each synchronizer, with edges counted in ``fab_clk`` cycles
from the edge that takes the address phase.

=========================================================  ========
Step                                                       Edge
=========================================================  ========
previous request falls                                     -1
acknowledge falls, at most 4 core cycles later (2.4 ns)    --
synchronized acknowledge low                               4
request rises                                              5
acknowledge rises, at most 4 core cycles later (14.4 ns)   --
synchronized acknowledge high                              10
response registers load                                    11
data phase ends                                            12
=========================================================  ========

With the address phase counted, a core access takes at most 13 ``fab_clk``
cycles, within the specification's 24.

Handshake
---------

The fabric side holds the access in ``u_regs`` (``access_write``,
``access_index`` and ``access_wdata``) from the edge that raises the request
until the request falls. Only the writable fields cross: ``patch_enable``
(bits 15:8) and bits 2:0. The core side holds ``response`` from the edge that
raises the acknowledge until the next access.

=====  ========================================  ==========================================
Phase  Fabric side (``fab_clk``)                 Core side (``core_clk``)
=====  ========================================  ==========================================
1      raises ``fab_request`` once the           --
       synchronized acknowledge is low
2      --                                        on a rising synchronized request, performs
                                                 the access once, loads ``response`` and
                                                 raises ``acknowledge``
3      on the synchronized acknowledge, loads    --
       ``hrdata``, ends the data phase and
       drops ``fab_request``
4      --                                        drops ``acknowledge`` when the synchronized
                                                 request is low
=====  ========================================  ==========================================

The core side detects the rising request with ``request_seen``, which
follows the synchronized request every cycle. During a core reset it keeps
following it, so a request that is still up when the reset ends is not taken
as new. During a fabric reset, as seen through its synchronizer, it is held
low, so a request raised right after the fabric reset is taken.

Each side takes the other side's reset through its own synchronizer
(``u_fab_core_reset_sync`` on ``fab_clk`` and ``u_core_fab_reset_sync`` on
``core_clk``). Either reset clears both ``fab_request`` and ``acknowledge``.

Core reset alone
----------------

A core reset returns ``CTRL`` to ``enable`` 1 and ``patch_enable`` 0xFF, and
clears the pending bits and the four counters. The fabric side sees the
reset two to three ``fab_clk`` edges after the registered core reset rises.

* An access waiting for the core at that point ends with ERROR and drops its
  request. An access that the core performed just before the reset may
  instead end with OKAY and its read data.
* While the fabric side sees the reset, every core access ends with ERROR at
  once.
* ``ID``, ``IRQ_ENABLE`` and ``irq`` go on. ``IRQ_STATUS`` reads 0 once the
  cleared pending bits have passed their synchronizers, and ``irq`` falls.

The first core access after the fabric side sees the reset end completes
normally.

Fabric reset alone
------------------

``fab_rst_n`` resets the slave, ``IRQ_ENABLE`` and ``irq`` synchronously.
The outputs read ``ahb_hreadyout`` 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0
from the first edge in reset. ``CTRL``, the pending bits and the counters
keep their values.

An access in flight is abandoned. It has taken effect if and only if the core
performed it, that is, if the core saw the request before it saw the fabric
reset. Software that cuts a write with a fabric reset must therefore read
the register again. The core never takes the abandoned request a
second time. A transfer whose address phase meets the first edge out of
reset is accepted, and if the previous acknowledge is still up it waits for
it to fall.

Minimum reset lengths
---------------------

================  ==================  ==================================================
Reset             Specification       What the control block needs
================  ==================  ==================================================
``core_rst_n``    16 ``core_clk``     The registered core reset must be caught by the
                  cycles              fabric synchronizer, which takes more than one
                                      fabric period (2.0 ns). Three core cycles (3.3 ns)
                                      are enough. Otherwise an access waiting for the
                                      core is never answered.
``fab_rst_n``     4 ``fab_clk``       The core must see the request fall before it sees
                  cycles              the fabric reset end. The request falls at the first
                                      edge in reset and reaches the core within three core
                                      cycles (3.3 ns). The release reaches the core no
                                      sooner than (L - 1) x 2.0 ns + 1.1 ns after that
                                      edge, for a reset of L cycles, so L must be at
                                      least 3.
================  ==================  ==================================================

Interrupt
---------

A pending bit reaches ``IRQ_STATUS`` two to three ``fab_clk`` edges after the
core edge that sets it, and ``irq`` one edge later. An ``IRQ_STATUS`` write
clears the bits at the same core edge that raises the acknowledge, and both
pass synchronizers of equal depth. A read that directly follows the write
therefore returns the cleared bits, and ``irq`` is low by the edge that ends
the write's data phase, unless an event has set the bit again.

Clock-domain crossings
----------------------

Paths are given below ``u_control``. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` with one period of the destination
clock. The held data is used no earlier than two destination edges after it
was loaded.

==================================================  ==================================  ============  ===================
Source                                              Destination                         Scheme        Qualifier
==================================================  ==================================  ============  ===================
``u_handshake.fab_request`` (fabric)                ``u_handshake.u_request_sync``      synchronizer  --
``u_handshake.acknowledge`` (core)                  ``u_handshake.u_acknowledge_sync``  synchronizer  --
``u_core_regs.pending[0]`` (core)                   ``u_overflow_sync``                 synchronizer  --
``u_core_regs.pending[1]`` (core)                   ``u_tag_error_sync``                synchronizer  --
``u_core_regs.pending[2]`` (core)                   ``u_sequence_error_sync``           synchronizer  --
``reset`` of ``wfu_reset_sync`` (core)              ``u_fab_core_reset_sync``           synchronizer  --
``fab_rst_n`` (fabric port)                         ``u_core_fab_reset_sync``           synchronizer  --
``u_regs.access_write``, ``access_index``,          ``u_core_regs`` (``CTRL``,          qualified     ``u_request_sync``
``access_wdata`` (fabric)                           pending bits, counters),
                                                    ``u_handshake.response``
``u_handshake.response`` (core)                     ``u_regs.ahb_hrdata``               qualified     ``u_acknowledge_sync``
==================================================  ==================================  ============  ===================

The three pending bits cross independently. Each is a sticky flag, so bits
that pass their synchronizers one edge apart give no wrong value. The core
reset synchronizer ``wfu_reset_sync`` takes ``core_rst_n`` at the top level.
The first stage of every synchronizer is named ``stage1``.

Clock gate and reset synchronizer
---------------------------------

``wfu_clock_gate`` instantiates ``ICGx2_ASAP7_75t_R`` as ``u_icg`` with
nothing else. The gate opens when ``enable`` or ``scan_en`` is high. Every
instance must OR the core reset into ``enable``, so that gated registers see
the reset.

``wfu_reset_sync`` inverts ``core_rst_n`` ahead of two registers without
reset. Its output ``reset`` is the second register, high while the core is
in reset. The core enters reset two to three edges after ``core_rst_n`` falls
and leaves it two to three edges after it rises.

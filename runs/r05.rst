r05: sign-off after the SRAM clock and scan fixes
=================================================

Run r04 took the fixes of r03 (SRAM clocks on ungated leaves only, synchronizer first stages
kept off chain ends) through a new placement, and global routing stopped at its gate:

.. code-block:: text

   overflowing gcell edges 8
   max slow 43.3 ps

The congestion report put every overflowing edge in one spot, at x 72 to 99 um and y 38 to
55 um, one track over capacity on horizontal edges. That is the channel that the pins of the
third and fourth boundary banks face, and the strip just above them, where the buses of both
banks leave upward. Partial blockages at the crossbar band's density over these channels
(commit 52f6c65) spread the cells there. The route then passed:

.. code-block:: text

   overflowing gcell edges 0
   stage    setup_slow  hold_slow  hold_fast
   routed         95.1       27.8        7.5

The whole sign-off run (``--record``, 33 minutes) passed everything but clock slew:

.. code-block:: text

   fail slew/func/TT: 79.883 ps (at most 60), g_syndrome[2].u_bank.read_q$_SDFF_PP0_/CLK;
        113 of 10651 pins over

==========================  ======================  ======================
Check                       r03                     r05
==========================  ======================  ======================
Gate simulation             fails every run         pass
Equivalence, RTL check      6 SRAM clock pins       pass
Crossings                   fab_rst_n synchronizer  pass
Power, IR                   no activity             73.4 mW, 1.02%
Setup, hold                 +66.2, +10.3 ps         +104.9, +7.4 ps
Clock slew, typical corner  81.3 ps, 37 pins        79.9 ps, 113 pins
==========================  ======================  ======================

The unused detector bits 112 to 127 of ``ing_data`` came up as unread inputs and are now listed
with their reason. The slew stays open. The SRAM report shows the syndrome banks 0 to 3 still
joining leaves 39 to 60 um from their pins, because no ungated leaf lies nearer, so the next
attempt is a clock buffer of its own beside each of those pins.

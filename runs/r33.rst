r33: the four levels on the mended scheduler, and a first clean-checkout sign-off
==================================================================================

Run r33 built the four levels on the RTL of commit 330abb3, whose stream
queue has five entries per patch instead of six, in the working folder. It
then started ``make signoff SIGNOFF_CORES=14 SIGNOFF_RECORD=--record`` from a
clean checkout of commit f31ecb4, with an empty build folder, and stopped it
when the CI command failed on the same commit.

Layouts
-------

Synthesis gives 11,083 registers, 64 fewer than on release 1.5's RTL, and the
queue keeps 320 of them. The base and the ECO revision routed at the first
attempt. The speed grade stopped at the gate ahead of detailed routing:

::

    overflowing gcell edges 2, max slow 23.3 ps, max fast 211.4 ps, min slow 35.1 ps, min fast 10.7 ps
    violation type: Horizontal congestion
        comment: capacity:22 usage:21 congestion:1
        bbox = (45.0300, 64.9800) - (45.6000, 65.5500) on Layer -

Both edges lie 5 um west of the crossbar band's end, under syndrome bank 1,
among the row crossbar's nets: the cells that the band spreads crowd
against its west end. Commit eda598b starts the speed grade's band under
bank 1 instead of bank 2, and global routing then had no overflow.

==============================  ========  ========  ===========  ===========
Routed, flow's extraction       Base      ECO       Speed grade  Compact
==============================  ========  ========  ===========  ===========
setup, slow                     +84.0 ps  -4.6 ps   +50.9 ps     +42.0 ps
hold, fast                      +9.2 ps   +9.2 ps   +10.8 ps     +10.2 ps
routed-database ECO stage       kept      n/a       kept         ``ing_valid``
                                                                 buffered
==============================  ========  ========  ===========  ===========

The ECO revision's script added 55 repeaters on the correction nets, moved
or resized no cell, left the clock network unchanged and routed 121 nets
again. Its own report reads ``cor_valid`` 4.6 ps short at the ECO
constraints, on a path from the core reset synchronizer through the reset
buffer tree to the output's AND gate, with both corners loaded in one
session. The sign-off, one corner at a time, reads that path at +23.3 ps
(``output_setup/func/SS``), and it is the revision's worst path.

First clean-checkout run
------------------------

The clean checkout rebuilt the four layouts to the same DEF files as the
working folder, hash for hash, and the views of all four equal to the
committed ones. The whole runs of ``wfu`` and ``wfu_eco`` passed:

::

    SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS wfu_eco: 31 passed; not applicable: antenna, levels, record

The CI command on a clean clone of the same commit then failed the compact
derivative's floorplan check at placement:

::

    FAIL pins clear of the straps (0.2 um)
        scan_in[6] lies 0.196 um from a supply strap on M5, within 0.2 um

The derivative's pin script excluded each M5 strap, widened by the 0.2 um
clearance, from the pin placer, but the placer's exclusions hold pin
centres and the check measures from the pin's edge, 0.012 um further out.
The same check runs on the routed derivative among the project's checks of
``make signoff``, so the run was stopped during the speed grade's whole
sign-off. Commit a425832 widens each exclusion by half the M5 width.

The derivative rebuilt with that fix showed a second fault. Its
routed-database ECO stage buffered ``ing_valid`` and padded hold with 30
``HB1xp67`` delay cells, which the flow's don't-use list bars, one of them
on ``scan_in[0]``:

::

    ports without a buffer: 1 ing_valid
    eco            34.6       27.3       10.6
    ports without a buffer after the repair: 1

The stock stages set the don't-use list in their own scripts and the ECO
stage is not one of them. Commit cb6df43 sets it there. The derivative then
rebuilt with no delay cell and no bare port, setup +34.6 ps and hold
+10.6 ps on the flow's extraction, and its floorplan check passed at
placement and after routing. The other three layouts are unchanged by
either commit.

The clean-checkout sign-off of the release is run r34.

r07: base revision with the current limits and the bench fault
==============================================================

The specification's limits gained a goal on the die area (at most
46,350 um2, the outline fixed at RTL freeze), and the pending list was
emptied. The base configuration gained a sign-off fault: the out-of-range
pick of the commit table, planted in a copy, must fail the bench. Run r07
signed off the base revision with both, with ``--record``, on the layout
that the flow rebuilt from the unchanged scripts (commit 6049546; the
layout is that of commit edb9c4f). It took 23 minutes, side by side with
run r08.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 96 s
   goals     die_area_um2                 46350 (at most 46350)
   SIGNOFF PASS wfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals run r06's (setup +58.5 ps, hold +7.6 ps, power
73.5 mW, IR drop 1.02%, 51,849 cells after synthesis, 60,082 placed), so
the rebuild repeated the layout. The faults check copied the project
without 161 built files over 1 MB, which the bench does not read. The
excerpt is in ``r07_signoff.txt``.

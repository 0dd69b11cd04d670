r24: compact derivative signed off, with runs r22, r23 and r25
==============================================================

Run r22 was the whole sign-off of attempt 2 (commit 3bb46d2, the layout of
run r21) with its views built first. Every check passed but ``record``,
which fails until a level's figures are recorded once: setup +55.4 ps,
hold +9.4 ps, 73.4 mW, die 38,016 um², and a static drop of 1.28% on VDD and
1.24% on VSS, worst at the core clock's root buffer at the north edge. The
project's checks of that layout passed.

The review of the plan's section found the grid's last M6 and M8 straps 9.4
um below the north edge, north pins on M5 straps, and a pin order check that
held bits within a bus only (the design review, section Compact derivative
review). Commit 96fa974 centres the derivative's grid on its
core, closes the north edge to the pin placer around the M5 straps, and
takes each edge's whole pin sequence from the settings. Run r24 rebuilt the
layout from the floorplan:

==========================  =============  =============
Figure                      r22 (3bb46d2)  r24 (96fa974)
==========================  =============  =============
global route overflow       0              0
wirelength, global route    599,002 um     607,458 um
setup, slow corner          +55.4 ps       +83.8 ps
hold, fast corner           +9.4 ps        +9.9 ps
IR drop, VDD and VSS        1.28%, 1.24%   0.83%, 0.81%
worst drop at               clock root     boundary banks
power, workload             73.4 mW        73.6 mW
cell area, routed           8,799 um²      8,857 um²
SLVT                        2.2%           5.2%
north pins on M5 straps     9              0
==========================  =============  =============

The whole sign-off of run r24, with ``--record``, ended in SIGNOFF PASS with
30 checks (frozen, antenna, levels and record do not apply):

::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wfu_compact: 30 passed; not applicable: frozen, antenna, levels, record
    slack     setup/func/SS      0.083768 ns (at least 0), scan_en to u_control.u_regs.ahb_hrdata[19]$_SDFFE_PP0P_/SE
    slack     hold/func/FF       0.009895 ns (at least 0), ahb_haddr[2] to u_control.u_regs.access_index[0]$_DFFE_PP_/D
    ir        drop/VDD           0.82686 % (at most 3), 5.79 mV at g_boundary[0].u_bank.u_ram (6.34, 23.328)
    ir        drop/VSS           0.81457 % (at most 3), 5.7 mV at g_boundary[1].u_bank.u_ram (29.7, 22.944)
    goals     die_area_um2       38016 (at most 38150)

Run r23 (commit f01a971) compared the floorplan check's logs of the base's
placed layout, the ECO revision's routed layout and the speed grade's placed
and routed layouts with those of the check before the settings moved into
each level: line for line the same. The DEF and netlists of the three
builds kept release 1.2's hashes after the shared files changed. It also
compared the bench's windows in the two simulators (the verification document, section
Structure).

Run r25 ran ``make wfu_compact-checks`` on run r24's layout. Its floorplan
check first failed: the chain trace stopped at a ``CKINVDCx20`` that the
repair had put on chains 3 and 11 to 14, and reported them short, while the
scan shift through the routed netlist passed. With the trace corrected
(commit 58caeea) every check passed, and the released levels' check logs
stayed the same. ``make views-correlation`` on the derivative's views
failed in five group figures, where the view reads 5.0 to 7.0 ps tighter
than the block (the integration notes, section Correlation of
the views). That miss is listed and the check is unchanged.

r30: the four layouts re-closed on the queued-stream RTL
=======================================================

The RTL of commit 7b27e25 gives the scheduler a queue of six streams per
patch, so that a stream turnover no longer stalls the ingest. Synthesis
grows from 51,849 to 54,281 cells (54,696 for the speed grade; macros aside), and the
base's floorplan check reads 54.0% utilization at the floorplan, within its
53% plus 1.5 points. Run r30 took the base, the ECO revision, the speed
grade and the compact derivative from synthesis to GDS in the working
folder, each with the flow's gate before detailed routing (no overflow,
setup no worse than -15 ps, hold no worse than -5 ps).

Global route
------------

The first attempt, on a draft of the queue that was not committed (54,892
cells, with an ended flag and a first slot in every queue entry), stopped at
the gate on the base and the speed grade:

::

    base        overflowing gcell edges 1, max slow 31.7 ps, min fast 10.1 ps
    violation type: Horizontal congestion
        bbox = (66.6900, 75.2400) - (67.2600, 75.8100) on Layer -
    speed grade overflowing gcell edges 16, max slow 25.3 ps, min fast 11.4 ps

The base's edge lay at the top of the crossbar band under the south-east
corner of syndrome bank 2, on the row crossbar's select nets. The speed
grade's 16 edges lay at x 77 to 88 um, y 31 to 50 um, over and above the
east boundary bank of the second pair. The placed cells in 4 um bins stood
at 53 to 67% in the strip above that bank, outside the partial blockage,
which covered only the channel between the two banks, and the nets at the
edges were engine 1's and engine 2's, with pins on both sides of the bank.

Commit 5882dff covers the strip above each whole boundary-bank pair with the
band's 45% partial blockage, on the committed RTL, which drops both flags
of the draft. The base and the speed grade then passed the gate with no
overflow. A trial with the placement density at 0.58 as well still left one
edge on the base and is not kept.

The compact derivative stopped at the gate with two edges at x 82 um, y 90
to 96 um, where the row crossbar's select nets along the top of its band
meet the read data from the lowest pins of syndrome bank 3, overflowing by
two tracks already in the first global route. Its band now reaches 24 um
down, as the speed grade's has since run r12, and it passed the gate.

==============================  ========  ===========  ===========  ===========
Gate before detailed routing    Base      Speed grade  Compact
==============================  ========  ===========  ===========  ===========
overflow, draft RTL             1         16           not run
overflow, commit 5882dff        0         0            2
overflow, derivative's band     --        --           0
setup, slow (estimated)         +26.6 ps  +23.1 ps     +61.9 ps
hold, fast (estimated)          +10.2 ps  +10.4 ps     +10.2 ps
==============================  ========  ===========  ===========  ===========

Routed
------

The routed databases needed no repair: the eco stage read every slack
positive on extracted parasitics and kept each database as it was. The ECO
revision was made again by its own script on the new base, with 54 cells
added, none moved or resized, the clock network unchanged and 120 nets
routed again.

==============================  ========  ========  ===========  ===========
Routed, flow's extraction       Base      ECO       Speed grade  Compact
==============================  ========  ========  ===========  ===========
setup, slow                     +32.3 ps  +32.3 ps  +31.6 ps     +87.5 ps
hold, fast                      +8.5 ps   +8.5 ps   +9.4 ps      +8.0 ps
clock inverters on data nets    0         0         0            0
==============================  ========  ========  ===========  ===========

The flow no longer uses the kit's clock inverters (DONT_USE_CELLS), and no
layout has one. The layouts were built twice, the second time after a change
to a comment of the blockage script, which the content stamps take as a new
input: the four DEF files and four netlists came out identical, file for
file. ``make views`` then wrote the hand-off views of the four levels in
4 min 28 s (commit 2d7c0dc).

The sign-off of these layouts is run r31.

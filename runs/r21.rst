r21: compact derivative, floorplan attempts 1 and 2
===================================================

Runs r18 to r21 are the compact derivative (``wfu_compact``) at its outline of
210.60 x 172.53 um (die 38,016 um²), each taken through placement, the clock
tree and global route with ``make wfu_compact-eco``. Runs r18 to r20 are
attempt 1 of the plan, run r21 attempt 2. Attempt 1's settings were not
committed; they differ from commit 3bb46d2 in the bank row's inset (8 um
below the north edge) and the boundary banks' distance from the west edge
(15 um), and in the changes named below.

Attempt 1
---------

Run r18 kept the base's 8 um strip above the bank row and 15 um column beside
the boundary banks. Global route stopped at the gate with one overflowing
edge:

::

    violation type: Horizontal congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (83.2200, 51.3000) - (83.7900, 51.8700) on Layer -
    [INFO GRT-9011] Tightest area (83.2, 46.7) (85.5, 49.0) um: 97% of what detailed routing can fill

The placed cells in 10 um bins stood at 60 to 66% (the placement density is
0.62) in the engine strip, in the bank channels and in the north strip,
while the south-west corner held under 10%. The nets at the overflowing
edges belonged to the engines, also where the edge lay above the bank row:
the engines no longer fitted the 38.5 um between the row and the south banks
and spilled over the row.

Run r19 set the placement density to 0.56 to spread them. The overflow
moved to the back of boundary bank 3 and to the north strip, and the
wirelength grew 5%. Run r20 went back to 0.62 and put a 45% blockage over
the first hot spot; the overflow moved to the north strip again, on engine
1's matcher nets. Neither change is kept.

Attempt 2
---------

Run r21 (commit 3bb46d2) stands the bank row flush with the north edge and
the boundary banks flush with the west edge, which gives the engine strip
8 um more height and the south gap 15 um more width. Global route had no
overflow, and the detailed route and the routed repair stage followed.

=====  ================================  ========  ==========  ==========  ============  ==========
Run    Change                            Overflow  Setup, GR   Hold, GR    Wirelength    Tightest
=====  ================================  ========  ==========  ==========  ============  ==========
r18    attempt 1                         1         +28.1 ps    +10.0 ps    609,160 um    97%
r19    placement density 0.56            1 to 2    +39.0 ps    +10.4 ps    642,467 um    95%
r20    blockage at (83, 51)              1         +32.1 ps    +10.0 ps    623,961 um    94%
r21    attempt 2, row flush north and    0         +35.4 ps    +10.0 ps    599,002 um    91%
       boundary banks flush west
=====  ================================  ========  ==========  ==========  ============  ==========

After the detailed route, run r21's routed repair stage read +43.0 ps of
setup at the slow corner and +9.4 ps of hold at the fast corner on its own
extraction, with no violation left, so the database was kept as routed.
The placed cell area was 8,499 um² (8,516 um² in the base).

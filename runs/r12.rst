r12: the base pin map and the global route
==========================================

Run r12 puts the speed grade's pins where the base revision has them and
finds why that made global routing overflow. Every step was judged at global
route (``make wfu_1g-final`` stops before detailed routing on any overflowing
gcell edge), on the speed grade's synthesis of run r11. The trials with
other settings were built beside the speed grade's folder, with the same
scripts and settings given on make's command line.

=====  ===========================================  =========  ==========  ============  ===========
Step   Pins and settings                             Overflow   Demand      Tightest      Setup at
                                                     edges      (tracks)    area          global route
=====  ===========================================  =========  ==========  ============  ===========
a      pin placer's own places (run r11)             0                                    +44.0 ps
b      base pin map, placed at the floorplan         12         859,672     109%          +24.0 ps
c      b, crossbar band at 40% in place of 45%       17         876,305     110%          +23.2 ps
d      b, band reaching 8 um further down            7          890,987     105%          +38.9 ps
e      b, one site of padding in global placement    12         939,956     111%          +29.0 ps
f      d and e                                       3          912,331     96%           +27.1 ps
g      b, placement density 0.60                     15         887,597     108%          +25.4 ps
h      d, two sites of padding                       1          1,029,265   101%          +24.6 ps
i      d, a partial blockage over the boundary       11         902,223     109%          +42.9 ps
       banks' tops
j      b, placement density 0.66                     13         848,605     108%          +24.0 ps
k      pin placer's own places (diagnosis)           0          795,890     95%           +44.0 ps
l      base pin map, placed ahead of the pin placer  3          823,080     109%          +27.8 ps
m      l, band reaching 8 um further down            0          790,502     93%           +18.7 ps
n      l, one site of padding                        0          860,221     96%           +44.1 ps
=====  ===========================================  =========  ==========  ============  ===========

Steps c to j moved the crowded gcells about (below the crossbar band under
syndrome banks 3 and 4, then beside boundary bank 3, then east of the new
blockage) without clearing them, and each raised the demand. Step k, with
the pin placer's own places and nothing else changed, had 7% less demand
than b and no overflow, so the pins were the cause, not the cells. The
log of step b's first global placement gave the reason: with every pin
placed at the floorplan, the stock flow skips the global placement that
comes before the pin placer ("All pins are placed. Skipping global placement
without IOs"), and the scan chains, which the project stitches by location
right after it, were stitched on cells that had no place yet. The chains
then crossed the die.

The speed grade now places its pins ahead of the pin placer
(``PRE_IO_PLACEMENT_TCL``, ``flow/wfu_1g_pins.tcl``), from the base's pin
placement as the base's placement step wrote it, after the first global
placement and the scan stitch have run as in the base (step l). Three edges
then overflowed by one track at x 99 and 110 um, y 55 to 60 um, just below the
crossbar band, among the row crossbar's nets. Reaching the band 8 um further
down at the same 45% cleared them (step m). Padding every cell by a site
cleared them too (step n), with 9% more demand, and was not taken. Step m
is the layout of run r13. Its pins, outline, macros and grid equal the
base's (``make wfu_1g-floorplan-compare``).

Steps c, d, f, h and i changed the blockage script for the speed grade
only, through settings that the base does not set. The settings of steps c
(the band's density) and i (the blockage over the boundary banks) were taken
out of the script again; the one of step d (the band's reach) stays, and the
speed grade sets it. The base and the ECO
revision were built again after the script changed (the stage stamps follow
its content) and came out the same as before: the DEF and netlists of both
revisions and the base's synthesized netlist have the hashes that they had
at commit d58382c. The merged GDS differs only in the date fields that the
merge writes.

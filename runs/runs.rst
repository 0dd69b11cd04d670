Runs
====

Every run is made from the repository at the commit named. Slack is in ps at the slow corner
(setup) and the fast corner (hold); placed figures use estimated parasitics, routed ones
extracted parasitics.

=====  =======  ==============  ========  =====  =========  ========  =====  ==========
Run    Commit   Stage reached   WNS       TNS    Hold WNS   Overflow  DRC    Cell area
=====  =======  ==============  ========  =====  =========  ========  =====  ==========
r01    90c11dd  placement       +9.6      0      -6.3 [1]   n/a       n/a    7,397 um²
r02    90c11dd  GDS [2]         +70.8     0      +4.7       0         0      n/a
r03    0d8756f  GDS, sign-off   +66.2     0      +10.3      0         0      8,933 um²
r04    d3c5117  global route    +43.3     0      +10.0      8         n/a    n/a
r05    52f6c65  GDS, sign-off   +104.9    0      +7.4       0         0      8,912 um²
r06    edb9c4f  GDS, sign-off   +58.5     0      +7.6       0         0      8,855 um²
r07    6049546  GDS, sign-off   +58.5     0      +7.6       0         0      8,855 um²
r08    62660b1  ECO, sign-off   +58.5     0      +7.6       0         0      8,862 um²
r09    4e1d23a  release [3]     +58.5     0      +7.6       0         0      8,855 um²
r10    d58382c  timing [4]      -68.9     -838   +7.5       n/a       n/a    8,855 um²
r11    2426f4c  GDS, sign-off   +53.0     0      +9.0       0         0      9,004 um²
r12    28a5aa8  global route    [5]       [5]    [5]        0 to 17   n/a    n/a
r13    28a5aa8  GDS, sign-off   +27.1     0      +9.2       0         0      8,933 um²
r14    0f71bcd  release [6]     +27.1     0      +9.2       0         0      8,933 um²
r15    aa22ed2  function [7]    n/a       n/a    n/a        n/a       n/a    n/a
r16    7c08b23  release [8]     +27.1     0      +9.2       0         0      8,933 um²
r17    e3a84ad  views [9]       n/a       n/a    n/a        n/a       n/a    n/a
r18    [10]     global route    +28.1     0      +10.0      1         n/a    n/a
r19    [10]     global route    +39.0     0      +10.4      1         n/a    n/a
r20    [10]     global route    +32.1     0      +10.0      1         n/a    n/a
r21    3bb46d2  global route,   +35.4     0      +10.0      0         n/a    n/a
                routed repair   +43.0     0      +9.4
r22    3bb46d2  GDS, sign-off   +55.4     0      +9.4       0         0      8,799 um²
r23    f01a971  checks [11]     n/a       n/a    n/a        n/a       n/a    n/a
r24    96fa974  GDS, sign-off   +83.8     0      +9.9       0         0      8,857 um²
r25    58caeea  checks [12]     n/a       n/a    n/a        n/a       n/a    n/a
r26    604ed63  release [13]    +83.8     0      +9.9       0         0      8,857 um²
r27    182c66e  views, bench    n/a       n/a    n/a        n/a       n/a    n/a
                [14]
r28    182c66e  CI [15]         n/a       n/a    n/a        n/a       n/a    n/a
r29    e1deafe  release [16]    +83.8     0      +9.9       0         0      8,857 um²
r30    5882dff  GDS [17]        +32.3     0      +8.5       0         0      n/a
r31    c3c5b73  GDS, sign-off   +49.6     0      +9.6       0         0      9,297 um²
                [18]
r32    264afd7  release [19]    +49.6     0      +9.6       0         0      9,297 um²
r33    f31ecb4  GDS, sign-off   +90.2     0      +9.2       0         0      9,220 um²
                [20]
r34    11efcc8  release [21]    +90.2     0      +9.2       0         0      9,220 um²
=====  =======  ==============  ========  =====  =========  ========  =====  ==========

[1] Before the clock tree, with ideal clocks. [2] An earlier netlist of the datapath, with the
flow's clock-tree and routing stages as then drafted. [3] Both revisions from a clean
checkout, the whole sign-off and the release bars of both levels; the ECO revision's cell area
is 8,862 um².
[4] The routed base of release 1.0 timed at the speed grade's 1.000 ns on the flow's own
extraction, which reads about 16 ps below the sign-off's. [5] Fourteen global-route trials of
the speed grade with the base's pin map, on the scripts that became commit 28a5aa8 with
settings given on make's command line; their figures are in the record. [6] All three builds
from a clean checkout, the whole sign-off and the release bars of the three levels; the figures
are the speed grade's, and the base's and ECO revision's equal run r09's.
[7] The function checks with the mutants after the boundary contention cases. [8] As [6], with
the hand-off views of both modes built first and compared by ``rebuilt``; the layouts equal run
r14's. [9] The views' correlation with the routed blocks and its self-test, on run r16's builds.
[10] Attempt 1 of the compact derivative, with settings that were not committed (see
:doc:`r21`). [11] The released levels' floorplan check logs against the previous check, and the
bench's draws in the two simulators. [12] The compact derivative's project checks, the views'
correlation on its views, and the released levels' check logs again. [13] The four levels; the
figures are the derivative's, and the other levels' equal run r16's. [14] Probes and checks of
the views' correlation and of the bench on release 1.3's layouts, rebuilt in the working
folder; commits 8dbc624 to 182c66e. [15] The CI command on a clean clone, 15 min 17 s.
[16] As [13], release 1.4: every project check passed and the command exited 0; the figures
are the derivative's, and the four layouts equal run r26's.
[17] The four layouts on the RTL with the scheduler's stream queues (commit 7b27e25), built in
the working folder; the figures are the base's on the flow's extraction, after a first attempt on
a draft of the queue that overflowed global routing. [18] The whole sign-off of the four levels
with ``--record``, after the ECO stage's port buffer on the speed grade (commit 016ddb6); the
figures are the base's. [19] The project's checks and the release bars of the four levels on run
r31's layouts, in the working folder.
[20] The four layouts on the RTL with the five-entry stream queue (commit 330abb3), built in the
working folder, the speed grade after two overflowing edges at the first attempt; then ``make
signoff`` from a clean checkout, stopped after the whole runs of ``wfu`` and ``wfu_eco`` had
passed, when the CI command failed the compact derivative's floorplan check. The figures are the
base's at sign-off. [21] ``make signoff`` from a clean checkout with the whole runs recording:
the four builds, their views, the whole sign-off, the project's checks and the release bars; the
figures are the base's.

Run r08 is the ECO revision (``wfu_eco``) on the routed base of r07.
Runs r10 to r13 are the 1 GHz speed grade (``wfu_1g``, core clock at 1.000 ns). Run r11's
pins were the pin placer's own and differ from the base's pin map, so its layout is not
delivered; run r13 is the speed grade that is signed off.

Runs r18 to r25 are the compact derivative (``wfu_compact``, die 38,016 um²); r22 and r24 are
its whole sign-off, r24 with ``--record``.

Records: :doc:`r03`, :doc:`r05` (with r04), :doc:`r06`, :doc:`r07`, :doc:`r08`, :doc:`r09`,
:doc:`r11` (with r10), :doc:`r12`, :doc:`r13`, :doc:`r14`, :doc:`r15`, :doc:`r16` (with r17),
:doc:`r21` (with r18 to r20), :doc:`r24` (with r22, r23 and r25), :doc:`r26`, :doc:`r27` (with
r28), :doc:`r29`, :doc:`r30`, :doc:`r31`, :doc:`r32`, :doc:`r33`, :doc:`r34`.

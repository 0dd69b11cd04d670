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
=====  =======  ==============  ========  =====  =========  ========  =====  ==========

[1] Before the clock tree, with ideal clocks. [2] An earlier netlist of the datapath, with the
flow's clock-tree and routing stages as then drafted. [3] Both revisions from a clean
checkout, the whole sign-off and the release bars of both levels; the ECO revision's cell area
is 8,862 um².

Run r08 is the ECO revision (``wfu_eco``) on the routed base of r07.

Records: :doc:`r03`, :doc:`r05` (with r04), :doc:`r06`, :doc:`r07`, :doc:`r08`, :doc:`r09`.

r27: correlation of the views, and the bench's draws in both simulators
=======================================================================

Run r27 is a set of probes and checks on the builds of release 1.3, rebuilt
in the working folder from the repository (the DEF of the base and the
derivative keep run r26's hashes, 4e7b04aac422 and b6426076bdb1). It ran from
08:30 to 11:17 on commits 8dbc624 to 182c66e. Each step below names its
commit. No layout changed.

Correlation before the change
-----------------------------

``make views`` and ``make views-correlation`` on 8dbc624 repeated the miss
of release 1.3. Five group figures of the derivative lie outside 5 ps
(scan setup at slow ``func`` -7.04 ps, AHB-Lite setup -5.27 and -5.39 ps at
typical and fast in both modes). The base, the ECO revision and the speed
grade pass, with the AHB-Lite group up to 4.04 ps and the resets up to
13.00 ps tighter.

AHB-Lite address-phase inputs
-----------------------------

Per port, the derivative's typical functional run showed the offset on
eleven inputs only: ``ahb_haddr[0..5,8]``, ``ahb_hsize[2:0]`` and
``ahb_hwrite``, 3.8 to 7.4 ps tighter in setup, and ``ahb_haddr[1:0]`` and
``ahb_hsize`` 5.6 ps tighter in hold. The other AHB-Lite ports were within
0.3 ps. Three candidates were probed.

1. Port nets. From the pin to its first cell, the address-phase inputs have
   at most 0.09 ps of wire delay and 0.28 ps of slew on the derivative, and
   0.16 ps and 0.48 ps on the base, because each port has an input buffer at
   its pin. The port nets are not the cause.
2. Index points. At a port slew of 0 (the views' constraints set no driver)
   the model is read at its first index point, where it cannot interpolate.
   Its setup arc of ``ahb_hwrite`` (fall) is 235.78 ps there. The block's
   worst path gives 228.38 ps (data 239.98 ps, capture latency 32.90 ps,
   setup 21.30 ps). The model itself is 7.40 ps off, so the interpolation is
   not the cause.
3. The timers. The same path, timed by the layout tool in a session like the
   one that writes the views, has 665.80 ps of slack against 672.72 ps in the
   sign-off's timer. The difference lies in two cells (``AO33x2``,
   ``AO332x1``), each 3.46 ps slower, whose inputs are driven by one net. The
   layout tool's delay report for ``AO33x2`` A2 to Y gives 36.36 ps from the
   table and adds "inputs that switch together: delay 3.29". The sign-off's
   timer and the open timer give 36.36 ps with no addition.

The views are therefore written with the layout tool's joint-input treatment
turned off (tools/README.rst names the setting). The derivative's typical
functional AHB-Lite figures then read -0.34 ps in setup and 0.00 ps in hold,
against -5.27 ps and -0.24 ps.

Between index points
--------------------

``make views-correlation-probe`` with ``INPUT_SLEW`` of 20 ps (an index point
of the model) and 30 ps (between 20 and 40) on the base and the derivative
times both sides at that input transition. All 12 runs pass at 20 ps. At
30 ps the AHB-Lite group reads -0.79 to 0.00 ps, and two scan rows read
looser than the 0.3 ps bound (+0.32 ps on the base at typical, +0.34 ps on
the derivative at slow). Interpolation between index points therefore
costs up to about 0.1 ps here. That is a weakness for a parent that drives
the ports with a real slew. The check itself runs at the views' own
condition, a port slew of 0.

Spliced ideal-clock checks
--------------------------

The three setup checks that the views take from the ideal-clock model
(``scan_en`` to ``fab_clk``, both resets to ``core_clk``) were timed on the
block with the parent's numeric port delays, once with propagated and once
with ideal clocks. Ideal clocks reproduce the view's figure to 0.02 ps in
every case. For example, on the derivative at slow the ``scan_en`` figure
is 117.00 ps against the view's 117.02 ps and the block's 124.06 ps.

The data path is identical in both. Only the capture register's setup time
differs. ``core_rst_n`` into ``u_core_reset_sync.stage1`` at typical has
19.09 ps of setup with the tree's clock slew and 31.16 ps at the ideal
clock's slew of zero.

The bound follows from the flops' setup tables. Take the largest
clock-pin slew of the runs (45.80, 33.84 and 29.51 ps at the three
corners) and look the setup time up again at zero. ``make views-correlation``
derives this bound (``views_ideal_bound.py``) and fails where it exceeds
18.5 ps:

.. code-block:: text

   slow    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: clock slew 45.80 ps to 0, setup up to 18.42 ps longer (SDFHx3_ASAP7_75t_R/SI fall, data slew 5 ps)
   typical asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib: clock slew 33.84 ps to 0, setup up to 12.82 ps longer (SDFHx1_ASAP7_75t_R/D fall, data slew 10 ps)
   fast    asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib: clock slew 29.51 ps to 0, setup up to 9.79 ps longer (DFFHQNx1_ASAP7_75t_R/D fall, data slew 5 ps)
   PASS spliced-check bound: at most 18.42 ps (slow, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, SDFHx3_ASAP7_75t_R/SI fall, data slew 5 ps), within 18.5 ps

Correlation after the change
----------------------------

``make views`` (commit fd88b63 content) rewrote the timing views of all four
builds. The abstract, netlist and parasitics are unchanged. ``make
views-correlation`` then passed on all four builds in 24 runs (11:02 to
11:08, 4 jobs of 3 threads). Differences, view minus block, over all
builds, modes and corners, in ps:

=====================  ==============================  ==============================
Row                    Before (8dbc624)                After (182c66e)
=====================  ==============================  ==============================
ingest                 setup -0.47 to -0.14,           setup -0.16 to +0.06,
                       hold -1.20 to -0.26             hold -0.14 to +0.18
``ing_ready``          -0.85 to -0.13, -0.40 to +0.06  unchanged
correction             -3.71 to 0.00, -0.23 to -0.03   -0.43 to +0.01, -0.10 to +0.10
AHB-Lite               -5.39 to -0.37, -0.61 to -0.06  -0.81 to -0.01, -0.01 to +0.03
``irq``                -0.21 to -0.03, -0.07 to +0.03  unchanged
scan                   -7.04 to +0.24, -0.15 to +0.12  -0.08 to +0.24, -0.15 to +0.12
resets                 -13.00 to +0.04                 -0.04 to +0.04, -0.03 to +0.03
spliced ``core_rst_n``  (in resets)                    setup -13.00 to -3.39
spliced ``fab_rst_n``   (in resets)                    setup -16.27 to -5.79
spliced ``scan_en``     (in scan)                      setup -7.04 to -1.33
=====================  ==============================  ==============================

No row reads more than 0.24 ps looser, so the looser bound is 0.3 ps. ``make
views-correlation-selftest`` passed. With the base's fast view in place of
its slow one it failed as before. It also failed on copies of the base's
slow functional run with one view figure set against the block's: a group
5.10 ps tighter, a group and a spliced check 0.40 ps looser, and a spliced
check 18.60 ps tighter. The bound check failed at 10 ps.

Bench
-----

A probe printed every draw of the generator with its call site and
simulation time in both simulators, for every run, and diffed the traces.
Four mechanisms were found:

- Verilator evaluates several generator calls in one argument list or
  concatenation from right to left, and the four-state simulator from left
  to right. The first divergence of ``cor_random`` is draw 7,854 at
  67.215 ns, two ``range`` calls in one call of ``cluster``. The same cause
  moved ``worst``, ``streams``, both ``random`` seeds, the stray beats of
  ``tags`` and ``ahb``, and the 128-bit fill words of every run (bits 127 to
  112 differed at cycle 76 of all twelve).
- The test thread woke on the clock edges and touched state that the edge
  processes read in the same time step. AHB-Lite requests of ``fab_reset``
  and ``core_reset`` were taken one ``fab_clk`` cycle apart, and ``streams``
  drained 16 cycles apart.
- One generator served the ingest fill, the register polling and the
  stimulus.
- Verilator truncated ``$realtime`` to whole nanoseconds inside an
  expression of a package task, and woke a delay in a 1 ps scope on a whole
  picosecond.

The bench now makes every draw a statement of its own, gives the fill and
the polling generators of their own, and moves the test thread half a
picosecond off the clock edges after every wait. On commit 3c2c396 ``make
bench`` (sign-off bench, Verilator), ``make bench-assertions``, ``make
bench-compare`` and both self-tests passed:

=================  ========  ========  ================
Test               Windows   Records   Digest, both
=================  ========  ========  ================
``workload``       48        418       9260a0536b0716a8
``worst``          864       9,760     945ed9bc75a61f4f
``overflow``       69        895       a33a4a914c9919e4
``streams``        614       3,921     b8f844b9a610a4a0
``tags``           36        164       14248164dfd5fe08
``cor_random``     79        1,158     e370087db3d73f30
``cor_hold``       169       1,597     2e601e4ad92223d4
``ahb``            6         50        5d8240bb166b43d6
``core_reset``     442       2,722     fa57b7ac172008d0
``fab_reset``      24        204       229554a13c4b06ff
``random``, 1      104       1,276     74b756fcf2b970f0
``random``, 2      102       1,385     44244a888b886775
=================  ========  ========  ================

``bench_window_cycles`` stays 285 and ``bench_stall_cycles`` 0. ``signoff
run --only power`` on the base gave 73.491 mW, equal to the recorded
73.4913 mW, so no bench figure moved and nothing was recorded again. The
self-test of ``bench-compare`` fails on a changed digest, a missing run and
a cut line. The boundary contention of ``worst`` is now 299 cycles with both
requests on the left, 1,380 on the right and none across. By pair of
engines (left/right) it is e0e1 69/506, e0e2 40/438, e0e3 16/544, e1e2
46/516, e1e3 62/428 and e2e3 66/644. ``streams`` has 25 cycles across.

The CI run of commit 182c66e (run r28, clean clone, empty HOME) ran the
coverage and mutant checks on the changed bench. Lines and branches are
100% (1,109 and 428). Mutants: 29 of 30 caught (96.7%), and 18 of 20 in
control logic (90.0%). The same three survivors remain: the matcher's
``pipeline_empty`` term, the idle boundary bank's ``enable_q`` stuck at 1
and the row crossbar's ``order_q[5]`` stuck at 0. No port-level case
catches the last two, so they stay covered by assertions only.

Not run
-------

- The mutant check of the function run in r27 did not finish. Its figures
  are those of run r28.
- No clean-checkout ``make signoff`` was made, so release 1.4 has not been
  cut.

Clock-tree cells on data nets
-----------------------------

``make clock-cells-check`` counts the kit's clock inverters (``CKINVDC*``)
whose nets are not clock nets in each layout: 0 in the base, 0 in the ECO
revision, 1 in the speed grade (``CKINVDCx20_ASAP7_75t_L``) and 37 in the
derivative (``CKINVDCx16`` and ``CKINVDCx20`` in three flavours). No layout
has a clock inverter on its clock tree. The self-test holds the derivative
to none and fails.

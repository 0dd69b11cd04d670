r34: clean-checkout sign-off of release 1.6
============================================

Run r34 is ``make signoff SIGNOFF_CORES=14 SIGNOFF_RECORD=--record`` from a
clean checkout of commit 11efcc8, with an empty build folder. It built the
base, the ECO revision, the speed grade and the compact derivative to GDS,
wrote their views, ran the whole sign-off of the four levels, which wrote
``runs/signoff.csv``, then the project's checks and the release bars of the
four levels. It took 3 h 31 min and exited 0. Afterwards the clean checkout
differed from its commit only in ``runs/signoff.csv``: the views that the
run wrote into ``views/`` equal the committed ones.

The base, the ECO revision and the speed grade came out with the DEF files
of run r33, hash for hash, and the derivative with the one built on commits
a425832 and cb6df43 in the working folder.

Whole sign-off
--------------

==========================  ============  ============  ============  ================
Figure                      ``wfu``       ``wfu_eco``   ``wfu_1g``    ``wfu_compact``
==========================  ============  ============  ============  ================
verdict                     PASS, 30      PASS, 31      PASS, 31      PASS, 30
setup, slow corner          +90.2 ps      +23.3 ps      +60.0 ps      +31.3 ps
worst output path           +164.5 ps     +23.3 ps      +141.5 ps     +167.5 ps
hold, fast corner           +9.2 ps       +9.2 ps       +10.0 ps      +10.5 ps
cells after synthesis       54,407        54,407        56,967        54,407
cell area, routed           9,220 um²     9,226 um²     9,552 um²     9,246 um²
wirelength                  460,850 um    469,652 um    489,858 um    497,113 um
power, workload, typical    74.3 mW       74.3 mW       79.7 mW       74.4 mW
IR drop, VDD                1.02%         1.02%         1.10%         0.83%
IR drop, VSS                0.92%         0.92%         0.99%         0.81%
``bench_window_cycles``     562           562           562           562
``bench_max_cycles``        562           562           562           562
``bench_stall_cycles``      0             0             0             0
mutants caught, all         30 of 30      30 of 30      30 of 30      30 of 30
mutants caught, control     18 of 20      18 of 20      18 of 20      18 of 20
==========================  ============  ============  ============  ================

Against release 1.5 (run r31) the base gained 40.6 ps of setup slack and
lost 0.4 ps of hold, and its routed cell area fell by 77 um². The ECO
revision's worst path is now an output: the core reset synchronizer drives
``cor_valid`` through the reset buffer tree and the output's AND gate, and
the moved pin adds about 30 ps of wire and repeater to the 111 ps that the
tighter budget takes. It has 23.3 ps left, against 140.9 ps in release 1.5.

::

    slack     output_setup/func/SS  0.023295 ns (at least 0), u_core_reset_sync.reset$_DFF_P_/QN to cor_valid
    slack     hold/func/FF          0.009223 ns (at least 0), g_engine[0].u_engine.u_defect_list.pending_t[1]$_DFF_P_/QN to g_engine[2].u_engine.u_record_writer.export_valid$_SDFFE_PP0P_/SI
    mutants   control               90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)
    frozen    logic                 0 changes
    SIGNOFF PASS wfu_eco: 31 passed; not applicable: antenna, levels, record

Every level drew the same mutants. The store condition of the stream
queue, which survived in release 1.5 where the draw fell on the entry that
no input reached, is caught by ``cor_hold``; the sign-off sets aside the
``newest_rounds_q`` condition by its own rule and redraws it. The two
survivors are the boundary-bank enable and row-crossbar order mutants of
earlier draws. Coverage is 100% of 1,151 lines and 437 branches.

The speed grade's synthesis gives 56,967 cells, 2,271 more than in
release 1.5, while the base's gives 54,407, 126 more; the queue's 64
registers are gone from both. The cause was not looked into, and both lie
within the 75,000 that the size check allows.

Project checks
--------------

Every project check passed. The routed checks of the base:

::

    ok   clock-check:CLOCK_MAX_SKEW_PS=20: FAIL skew 23.2 ps is over 20 ps
    ok   clock-check:CLOCK_MAX_INSERTION_PS=200: FAIL insertion 259.0 ps is over 200 ps
    ok   utilization-check:MAX_UTIL_PCT=50: FAIL utilization 55.5% is over 50%
    ok   vt-check:MAX_SLVT_PCT=1: FAIL SLVT share 2.4% is over 1%
    PASS routed-checks self-test

==============================  ==========  ==========  ==========  ===========
Routed check                    Base        ECO         Speed       Compact
                                                        grade
==============================  ==========  ==========  ==========  ===========
insertion, slow, with SRAMs     235.8 to    235.8 to    238.9 to    233.8 to
                                259.0 ps    259.0 ps    265.6 ps    262.2 ps
skew, slow, with SRAMs          23.2 ps     23.2 ps     26.7 ps     28.4 ps
utilization, routed             55.5%       55.5%       56.3%       68.0%
SLVT share                      2.4%        2.4%        2.2%        1.9%
scan shift, routed netlist      pass        pass        pass        pass
equivalence with the RTL        proved      proved      proved      proved
==============================  ==========  ==========  ==========  ===========

The views' correlation passed on the 24 runs of the four levels. The groups
read from 0.79 ps tighter (the ECO revision's correction outputs) to 0.22 ps
looser (the derivative's ``ing_ready``), and the spliced checks up to
14.32 ps tighter. The largest clock-pin slew fell to 46.83 ps at the slow
corner, and the derived bound with it:

::

    PASS views correlation: every row within 5.0 ps tighter (19.0 ps for a spliced check) or 0.3 ps looser in 24 runs
    PASS spliced-check bound: at most 18.70 ps (slow, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, SDFHx3_ASAP7_75t_R/SI fall, data slew 5 ps), within 19.0 ps
    PASS the correlation fails on each rule's bad input
    ok   build/wfu_compact/final/final.def: 0 clock inverters, 0 on data nets, 0 allowed
    PASS the clock-cell check fails on a layout with a clock inverter on a data net

The other checks passed as well: the ECO revision's pin and routing-layer
checks with their self-tests, the speed grade's floorplan compared with the
base's, the derivative's floorplan check (10 rules) and its routed
utilization self-test.

Release bars
------------

=====================  =========================  ===========
Level                  Verdict                    ``record``
=====================  =========================  ===========
``wfu``                SIGNOFF PASS, 31 checks    18 of 18
``wfu_eco``            SIGNOFF PASS, 32 checks    19 of 19
``wfu_1g``             SIGNOFF PASS, 32 checks    18 of 18
``wfu_compact``        SIGNOFF PASS, 31 checks    18 of 18
=====================  =========================  ===========

Each level ran on 14 cores, one after another, on the layouts of its whole
run. ``record`` compared the figures with those that the whole runs had
just written, ``rebuilt`` passed 7 of 7 and ``faults`` 3 of 3 on every
level, and antenna and levels do not apply, nor frozen on ``wfu`` and
``wfu_compact``.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wfu_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS wfu_compact: 31 passed; not applicable: frozen, antenna, levels

The CI command passed on a clean clone of commit 11efcc8, with an empty
HOME and a bare environment, in 31 min 17 s, beside this run.

A probe of the views' correlation with a 30 ps transition at every input
(``make views-correlation-probe INPUT_SLEW=30``), run in the working folder
on the same layouts and views, read six rows more than 0.3 ps looser, all
on scan ports, up to 0.35 ps:

::

    wfu_1g   func  slow    scan                  101.71   102.06  +0.35      25.16    25.14  -0.02  FAIL setup 0.35 ps looser
    wfu      shift fast    scan                 5336.57  5336.90  +0.33      16.09    16.01  -0.08  FAIL setup 0.33 ps looser

It is a probe, not a check. ``make wfu_1g-floorplan-check`` in the working
folder on the same speed-grade layout gave a starting utilization of 54.5%.

The CI command passed again on a clean clone of commit 84573b5, which adds
only documents, pictures, run records and ``runs/signoff.csv``, in
18 min 47 s.

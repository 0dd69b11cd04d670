r31: whole sign-off of the four re-closed levels, with --record
===============================================================

Run r31 is ``signoff run signoff/LEVEL.toml -j 12 --record`` on the four
levels in turn, in the working folder, on the layouts of run r30 and the
views of commits 2d7c0dc and c3c5b73. The record replaces every level's
figures in ``runs/signoff.csv``.

A first pass on commit 2d7c0dc passed ``wfu`` and ``wfu_eco``, and failed
the speed grade on one item:

::

    FAIL  electrical   12 of 13 items passed, 183 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid

The timing repair after the clock tree had removed the input buffer of
``ing_valid``, which then met the ingest's AND gate directly. Keeping every
port buffer out of that repair (``set_dont_touch``) moved the placement
enough that global routing overflowed by one track on one edge of the base
(x 88 um, y 68 um, in the crossbar band) and one of the speed grade (over
the east boundary bank), so it was not kept. Commit 016ddb6 instead lets the
ECO stage on the routed database buffer any signal port whose net meets a
cell other than a buffer or an inverter. It added one ``BUFx2`` on
``ing_valid`` in the speed grade and routed 157 nets again with no DRC
violation, setup +31.6 ps and hold +9.4 ps unchanged on the flow's
extraction. The other three layouts have no such port and rebuilt to the
same files. The record of the first pass was discarded, and all four levels
ran again on commit c3c5b73, with the speed grade's views rebuilt:

==========================  ============  ============  ============  ================
Figure                      ``wfu``       ``wfu_eco``   ``wfu_1g``    ``wfu_compact``
==========================  ============  ============  ============  ================
verdict                     PASS, 30      PASS, 31      PASS, 31      PASS, 30
setup, slow corner          +49.6 ps      +49.6 ps      +39.6 ps      +86.5 ps
hold, fast corner           +9.6 ps       +9.6 ps       +8.9 ps       +8.0 ps
cells after synthesis       54,281        54,281        54,696        54,281
cell area, routed           9,297 um²     9,303 um²     9,455 um²     9,262 um²
wirelength                  463,023 um    471,636 um    494,291 um    523,606 um
power, workload, typical    74.5 mW       74.5 mW       79.7 mW       74.3 mW
IR drop, VDD                1.02%         1.02%         1.10%         0.83%
IR drop, VSS                0.92%         0.92%         0.99%         0.82%
``bench_window_cycles``     562           562           562           562
``bench_max_cycles``        562           562           562           562
``bench_stall_cycles``      0             0             0             0
mutants caught, all         30 of 30      30 of 30      30 of 30      30 of 30
mutants caught, control     16 of 20      17 of 20      17 of 20      17 of 20
run time                    962 s         991 s         988 s         916 s
==========================  ============  ============  ============  ================

``record`` does not apply to a run that records; ``frozen`` does not apply
to ``wfu`` and ``wfu_compact``, and ``antenna`` and ``levels`` to none.
``rebuilt`` passed 7 of 7 on every level, ``faults`` 3 of 3, coverage is
100% of 1,151 lines and 437 branches, and the ECO revision's ``frozen``
found no change to the ports, clock tree, logic or outline. The speed
grade's electrical check now reads ``0 ports meet logic with no buffer or
pad between``.

Lines of the base's run:

::

    PASS  size         2 of 2 items passed, 42 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wfu: 30 passed; not applicable: frozen, antenna, levels, record
    slack     setup/func/SS      0.049593 ns (at least 0), u_commit.state_q[48]$_SDFFE_PP0P_/QN to u_commit.last_q[0]$_SDFFE_PP0P_/D
    slack     hold/func/FF       0.009556 ns (at least 0), g_match[2].u_bank.data_q[8]$_DFFE_PP_/QN to g_engine[2].u_engine.u_record_writer.record_body[4]$_DFF_P_/SI
    size      cells              54148 cells (at most 75000), buffers and ties aside; 50000 planned
    goals     bench_max_cycles   562 (at most 1200)

The size check counts 54,148 cells with buffers and ties aside, against the
specification's 50,000 planned and 75,000 allowed. The base's mutant run
keeps four survivors, two of them in the scheduler's stream queues; the
other three levels set one of those two aside (the verification document,
section Mutants).

The project's checks and the release bars of these layouts are run r32.

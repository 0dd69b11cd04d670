Release 1.6
===========

Release 1.6 sizes the scheduler's stream queue to the entries that can be
written and signs off the four builds by one ``make signoff`` from a clean
checkout (run r34). The newest queued stream counts its rounds in a register
of its own, and the ingest holds a first beat while seven streams of its
patch wait, so at most five ended streams stand in the queue. The queue now
has five entries per patch (commit 330abb3, the RTL freeze), and the 64
registers of the sixth, which no input reached, are gone with their
multiplexers and reset. The ports behave exactly as in release 1.5, and the
bench's figures are unchanged.

* The four layouts were built again. The speed grade's crossbar band starts
  one bank further west, because global routing overflowed on two edges at
  its west end (run r33). The ECO revision was made again by its script on
  the new base.
* The compact derivative's north pins keep their clearance from the M5
  straps at the pin's edge, not its centre, and the routed-database ECO
  stage uses only the flow's allowed cells. Both faults showed on the
  derivative only (run r33).
* ``make signoff`` runs every level, the project's checks and the release
  bars to the end and then lists what failed, and ``SIGNOFF_RECORD=--record``
  lets its whole runs write ``runs/signoff.csv``.

Release run
-----------

The figures of release 1.6 come from run r34, ``make signoff
SIGNOFF_CORES=14 SIGNOFF_RECORD=--record`` from a clean checkout of commit
11efcc8 with an empty build folder. It rebuilt the four builds and their
views, ran the whole sign-off of the four levels, which wrote
``runs/signoff.csv``, the project's checks and the release bars, in
3 h 31 min, and exited 0. The views that it rebuilt equal the committed ones,
file for file. The commits after 11efcc8 change documents, pictures, run
records and ``runs/signoff.csv`` only.

=====================  ===============  ===============  ===============  ===============
Run                    ``wfu``          ``wfu_eco``      ``wfu_1g``       ``wfu_compact``
=====================  ===============  ===============  ===============  ===============
whole sign-off         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       30               31               31               30
``--release``          SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       31               32               32               31
project checks         pass             pass             pass             pass
=====================  ===============  ===============  ===============  ===============

Not applicable: antenna (the kit has no antenna rules) and levels on every
level, and frozen on ``wfu`` and ``wfu_compact``; record in the whole runs,
which wrote the figures, and passed against them under ``--release``.
``rebuilt`` passed 7 of 7 on each level and ``faults`` 3 of 3. The CI
command passed on a clean clone of commit 11efcc8 with an empty HOME in
31 min 17 s, beside the sign-off run.

Listed misses and weaknesses
----------------------------

No limit of the specification is missed, no project check misses, and the
pending list is empty. The weaknesses of release 1.5 hold, with these
changes:

* The stream queue keeps no register that no input reaches.
* Two mutants survive, the boundary-bank enable and row-crossbar order
  mutants of earlier draws, covered by assertions. The sign-off sets aside
  a scheduler mutant in the logic of ``newest_rounds_q``, which is
  equivalent by argument only (the verification document, section
  Mutants).
* The ECO revision's worst path, from the core reset synchronizer through
  the reset buffer tree to ``cor_valid``, has +23.3 ps at the sign-off,
  against +140.9 ps in release 1.5. The ECO script's own report, with both
  corners loaded in one session, reads it 4.6 ps short, so that report is
  no sign-off figure for this path.
* Between the model's index points, at a 30 ps input transition, the views
  read up to 0.35 ps looser than the block, in six rows, all on scan ports
  (a probe on run r34's layouts), where release 1.5's read up to 0.54 ps
  on the ECO revision's correction outputs.
* The layouts and the sign-off of this release come from one clean-checkout
  ``make signoff``.

Release 1.5
===========

Release 1.5 repairs the ingest's flow control and re-closes the four builds
on the repaired RTL (commit 7b27e25, the RTL freeze). A first beat of a
stream was held until its patch's previous stream had its closing window
built, and the single head register then held every patch: under the rated
load, with all eight streams ending in one microsecond and the next ones
starting a microsecond later, ``ing_ready`` fell for up to about 550 cycles
at each turnover. The scheduler now queues up to six later streams per
patch, and a first beat is held only while seven streams of its patch wait
for their closing windows (the datapath description, section Scheduler).

* The bench's ``workload`` run is the rated load with stream turnovers,
  both spacings of the eight rounds, 0.8% events and a noisy detector in
  each patch; it fails on the RTL of release 1.4 with ``ing_ready`` low for
  3,235 cycles. ``cor_hold`` checks the seven-stream hold on every patch.
  Every run prints its largest cycle field, and a goal on
  ``bench_max_cycles`` holds all twelve runs to 1,200 cycles.
* The four layouts were built again (run r30): the strip above each
  boundary-bank pair and the compact derivative's taller band keep global
  routing free of overflow, the flow no longer uses the kit's clock
  inverters, and the routed-database ECO stage buffers a signal port that
  the repair left bare (one, ``ing_valid`` in the speed grade). The ECO
  revision was made again by its script on the new base. No ECO script or
  patch was retired.
* The specification's limits set ``cells`` to the planned 50,000, the
  unread-input allowance on ``ahb_hwdata`` names the unread bits one by one,
  and the interface specification answers eight questions that it left
  open.

Release runs
------------

The figures of release 1.5 come from run r31, the whole sign-off of the four
levels with ``--record`` on commit c3c5b73, and run r32, the project's
checks and the release bars of the four levels on the same commit and
layouts. Both ran in the working folder on builds made from the committed
files; no clean-checkout ``make signoff`` was run for this release.

=====================  ===============  ===============  ===============  ===============
Run                    ``wfu``          ``wfu_eco``      ``wfu_1g``       ``wfu_compact``
=====================  ===============  ===============  ===============  ===============
whole sign-off, r31    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       30               31               31               30
``--release``, r32     SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       31               32               32               31
project checks, r32    pass             pass             pass             pass
=====================  ===============  ===============  ===============  ===============

Not applicable: antenna (the kit has no antenna rules) and levels on every
level, and frozen on ``wfu`` and ``wfu_compact``; record in the runs of r31,
which wrote the figures, and passed against them in r32. ``rebuilt`` passed
7 of 7 on each level and ``faults`` 3 of 3. The CI command passed on a
clean clone of commit c898a5a with an empty HOME in 21 min 26 s.

Listed misses and weaknesses
----------------------------

No limit of the specification is missed, no project check misses, and the
pending list is empty. The weaknesses of release 1.4 hold, with these
changes:

* The clock inverters on data nets are gone from all four layouts.
* Four mutants survive: two in the scheduler's stream queues, equivalent by
  argument only, and the boundary-bank enable and row-crossbar order
  mutants of earlier draws, covered by assertions (the verification
  document, section Mutants).
* Queue entry 5 of every patch is never written: at most five ended
  streams wait beside the newest, which counts in a register of its own, so
  entries 0 to 4 suffice. The 64 registers of entry 5 are dead and kept.
* The claim that no beat is held under the rated load for any stream
  lengths rests on the plan's derivation from the engine's bounds (section
  Rates and sizes). The bench samples 90-round streams with runs of 1- to
  3-round streams behind them, on one seed.
* A held beat is checked against its patch tag in every cycle, and no bench
  case drops a held beat whose patch is disabled while it waits.
* Between the model's index points, at a 30 ps input transition, the views
  read up to 0.54 ps looser than the block (the ECO revision's correction
  outputs at the typical corner, run r32), where release 1.4's read 0.34 ps.
  The check runs with no input transition, where no row reads more than
  0.28 ps looser.

Release 1.4
===========

Release 1.4 is a maintenance release of the four builds of release 1.3. The
RTL, constraints, layout flow and layouts are unchanged: ``make signoff``
rebuilt release 1.3's four DEF and four netlists, file for file. Its changes
are on main from commit b3f6405 to 182c66e, with documents after them.

* The timing views are written with the layout tool's joint-input treatment
  off, as the sign-off's timer times gates whose inputs share a net. The
  views' correlation judges the three spliced ideal-clock setup checks on
  rows of their own, with a bound of 18.5 ps derived from the flops' setup
  tables, and every row against a looser bound of 0.3 ps. It passes on all
  four builds (runs r27 and r29). The integration notes, section
  Correlation of the views, give each bound with its mechanism. The views
  of all four builds were rewritten; ``rebuilt`` compares them in run r29.
* The bench draws the same stimulus in both simulators in all twelve runs,
  and ``make bench-compare`` checks that in CI. The boundary contention
  cases cross on the left as well as the right. No bench figure moved:
  ``bench_window_cycles`` 285, ``bench_stall_cycles`` 0, power on the
  workload 73.491 mW on the base. Coverage is 100% of lines and branches,
  and mutants 96.7% and 90.0% with the same three survivors (run r28).
* ``make clock-cells-check`` counts the kit's clock inverters on data nets
  and holds a later layout to none.

Release run
-----------

The figures of release 1.4 come from run r29, ``make signoff`` from a clean
checkout of commit e1deafe with an empty build folder, with the sign-off on
12 cores. It rebuilt the four builds and their views, ran the whole
sign-off of the four levels, the project's checks and the release bars, in
3 h 21 min with a peak of 11.2 GB in one process, and exited 0. The
commits after e1deafe change documents and run records only.

=====================  ===============  ===============  ===============  ===============
Run                    ``wfu``          ``wfu_eco``      ``wfu_1g``       ``wfu_compact``
=====================  ===============  ===============  ===============  ===============
whole sign-off         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       31               32               32               31
``--release``          SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       31               32               32               31
project checks         pass             pass             pass             pass
=====================  ===============  ===============  ===============  ===============

Not applicable: antenna (the kit has no antenna rules) and levels on every
level, and frozen on ``wfu`` and ``wfu_compact``. ``rebuilt`` passed 7 of 7
on each level, ``faults`` 3 of 3, and ``record`` against the figures of runs
r07, r08, r13 and r24; no figure was recorded again. The eight DEF and
netlist files have run r26's hashes. The views' correlation passed on all
four builds and its self-test failed on each rule's bad input; the
clock-cell count held each layout to its count.

Listed misses and weaknesses
----------------------------

No limit of the specification is missed, no project check misses, and the
pending list is empty. The weaknesses of release 1.3 below hold, with these
changes:

* The correlation miss of release 1.3 on the compact derivative is closed:
  its four AHB-Lite figures came from the layout tool's joint-input timing,
  and the ``scan_en`` figure from the spliced check's mechanism, which now
  has its derived bound.
* The released layouts carry clock inverters on data nets: none in the base
  and the ECO revision, 1 in the speed grade, 37 in the compact derivative.
  They are not rebuilt for it.
* Between the model's index points the views read up to 0.34 ps looser than
  the block at a 30 ps input transition (run r27). The check runs with no
  input transition, where no row reads more than 0.24 ps looser.
* The spliced ideal-clock checks read up to 16.27 ps tighter than the block,
  within their derived bound. A parent that times them sees that
  pessimism.
* In ``worst`` a left and a right request never meet on one boundary bank,
  and engines 0 and 3 meet on the left in 16 cycles only.
* The bench moves its test thread half a picosecond off the clock edges,
  partly to work round Verilator's truncation of ``$realtime`` inside an
  expression.
* ``make bench-compare`` judges whether the two simulators' logs are
  current by file times, so on a reused build folder it relies on both logs
  being newer than the bench's sources. CI starts from an empty folder.
* The difference between the simulators' draws, listed for release 1.3, is
  closed.

Release 1.3
===========

Release 1.3 adds a compact derivative of the block, level ``wfu_compact``, to
the three builds of release 1.2. It is the same RTL with the base
constraints and targets in a die of 214.94 x 176.87 um (38,016 um², 82% of
the base's) at 65% starting utilization, with its own outline, macro
places, pin map and grid offsets. The plan's section Compact derivative
gives the derivation, the two attempts and the review, and the integration
notes its pins, budgets, insertion and IR share.

==============  ====================================  ==========================  ==========
Build           Built by                              Sign-off configuration      Die
==============  ====================================  ==========================  ==========
base            ``make final``                        ``signoff/wfu.toml``        46,350 um²
ECO             ``make eco-revision``                 ``signoff/wfu_eco.toml``    46,350 um²
speed grade     ``make wfu_1g``                       ``signoff/wfu_1g.toml``     46,350 um²
compact         ``make wfu_compact``, from the        ``signoff/wfu_compact       38,016 um²
                frozen RTL and the base's netlist     .toml``
==============  ====================================  ==========================  ==========

The floorplan and utilization checks now take each level's outline, ratio,
insets, corridor, pin order, strap clearance and routed limit from its own
settings. Their logs on the three released layouts are unchanged, and the
three layouts keep release 1.2's DEF and netlists.

Release run
-----------

The figures of release 1.3 come from run r26, ``make signoff`` from a clean
checkout of commit 604ed63 with an empty build folder. It rebuilt the four
builds and their views, ran the whole sign-off of the four levels, the
project's checks and the release bars, in 3 h 43 min with a peak of 10.7 GB in one
process, beside other work on the machine. The commits after 604ed63 correct
the floorplan check's chain trace, add the derivative's floorplan picture and
change documents and run records.

=====================  ===============  ===============  ===============  ===============
Run                    ``wfu``          ``wfu_eco``      ``wfu_1g``       ``wfu_compact``
=====================  ===============  ===============  ===============  ===============
whole sign-off         SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       31               32               32               31
``--release``          SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                       31               32               32               31
project checks         pass             pass             pass             fail [1]
=====================  ===============  ===============  ===============  ===============

[1] The floorplan check's chain trace stopped at clock inverters on five
chains of the derivative, so the rest of its checks did not run in this run,
and the views' correlation failed on five of its group figures. With the
trace corrected (commit 58caeea) the floorplan, clock, utilization, SLVT,
scan shift and equivalence checks pass on the same layout (run r25).

Not applicable: antenna (the kit has no antenna rules) and levels on every
level, and frozen on ``wfu`` and ``wfu_compact``. The ``rebuilt`` check
compared seven views of each level, ``faults`` planted three faults in each,
and ``record`` passed against the figures of runs r07, r08, r13 and r24.
The DEF and netlists of the base, the ECO revision and the speed grade have
release 1.2's hashes, and the derivative's those of run r24. ``make
signoff`` then exited non-zero, because a project check had failed.

Listed misses and weaknesses
----------------------------

No limit of the specification is missed and the pending list is empty. One
project check misses, and the weaknesses of release 1.2 below hold, with
these additions:

* The views' correlation fails on the compact derivative: five of its 84
  group figures lie outside 5 ps, each with the view tighter than the block
  (5.0 to 7.0 ps). One is the spliced ``scan_en`` setup check, which reads
  tighter by the same mechanism as the resets' but falls under the scan
  group's 5 ps tolerance. The others are AHB-Lite address-phase inputs,
  whose pins stand over the bank row. Their cause was not found; the same
  group reads up to 4.04 ps tighter in the other builds.
* No ECO revision of the derivative exists. If the correction stream had to
  move to the east half of the south edge, its pins would stand over the
  matching banks, against the plan's pin clearance from macros.
* 28 north pins of the derivative stand over syndrome banks and 22 within
  4 um of a bank corner, allowed because the banks obstruct M1 to M4 only.
* The engines have no region; the placer sets them, and two engines reach
  their matching banks across 115 to 140 um.
* The base's pin placer left twelve north pins within 0.2 um of an M5
  strap. Only the derivative holds the strap clearance; the base, the ECO
  revision and the speed grade route clean but are not held to it.
* The two simulators draw different stimulus in six of the twelve bench
  runs, although both start from the same seed (the verification document,
  section Structure). The documents said otherwise until this release. The
  bench is unchanged.
* The floorplan check's chain trace did not pass clock inverters until the
  derivative's repair put one on five chains. The released layouts have
  none, and their scan shift checks were unaffected.

Release 1.2
===========

Release 1.2 is a maintenance release of the three builds of release 1.1.
The RTL, the constraints, the flow and the three layouts are unchanged, and
``make signoff`` rebuilt the base's, the ECO revision's and the speed grade's
DEF and netlists of release 1.1, file for file. What is new is verification
and hand-off:

* The boundary crossbar's arbitration, grant order and longest wait (three
  grants, three cycles) are stated in :doc:`datapath`. The assertion rule
  ``boundary_wait`` checks every boundary grant against a reference arbiter
  and the wait bound, and contention cases at the end of the bench run
  ``worst`` raise the contended boundary cycles from 398 to 1,778, with every
  pair of engines meeting. The planted boundary grant-order fault, which
  passed every run of release 1.1, now fails the assertion run and the
  bench. It and the row crossbar's order fault are faults of each level's
  sign-off configuration.
* The matcher's surviving mutant is proven equivalent by a k-induction proof
  on the engine (``make proof``, in CI). The two other survivors are covered
  by assertions, and :doc:`verification` gives why no port-level test can
  catch them.
* ``make views`` writes timing views of both modes at the three corners for
  each build and commits them with the abstract under ``views/``. The
  sign-off's ``rebuilt`` check compares them with those just built. Three
  setup checks that the writer had credited with the capture latency are
  now written without it. ``make views-correlation`` holds every port
  group's slack in the views to the routed block's within 5 ps
  (:doc:`integration`).

Release run
-----------

The figures of release 1.2 come from run r16, ``make signoff`` from a clean
checkout of commit 7c08b23 with an empty build folder. It rebuilt the three
builds and their views, ran the whole sign-off of the three levels, the
project's checks and the release bars, in 2 h 26 min with a peak of 11.5 GB in
one process. The commits after 7c08b23 add the views' correlation check to
the project's checks and change documents and run records. The correlation
check and its self-test were run on the views of run r16 (run r17).

=====================  ==================  ==================  ==================
Run                    ``wfu`` (base)      ``wfu_eco`` (ECO)   ``wfu_1g`` (1 GHz)
=====================  ==================  ==================  ==================
whole sign-off         SIGNOFF PASS, 31    SIGNOFF PASS, 32    SIGNOFF PASS, 32
``--release``          SIGNOFF PASS, 31    SIGNOFF PASS, 32    SIGNOFF PASS, 32
not applicable         frozen, antenna,    antenna, levels     antenna, levels
                       levels
project checks         pass                pass                pass
=====================  ==================  ==================  ==================

The ``rebuilt`` check now applies and compares the LEF and the six timing
views of each level (7 of 7). The faults check plants three faults in each
level, the record check passed, and the figures are those of release 1.1.

Listed misses and weaknesses
----------------------------

No target is missed and the pending list is empty. The weaknesses of
release 1.1 below hold, with these changes:

* The matcher's survivor is closed by proof. The boundary enable and row
  crossbar order survivors still count in the sign-off's mutant check. They
  are covered by assertions, which judge the stimulus of the bench runs
  only, and the row crossbar's effect on a window's cycle count is bounded
  by an estimate, not by a proof.
* The boundary contention cases use crossings to the right only, so left
  exports and the seed reads at the end of a sink window meet other engines
  only in the few contended cycles of the other runs.
* The bench takes at most twelve runs, so the contention cases are the last
  part of ``worst`` rather than a run of their own.
* The views' delay arcs carry no derate and their clock tree path groups
  add the tree again under ideal clocks, so a parent must derate the block's
  instance and time it with propagated clocks (:doc:`integration`). The
  three spliced setup checks read up to 13 ps tighter than the block.
* In shift mode the timer leaves registers behind a clock gate untimed when
  ``scan_en`` is held by case analysis, so the correlation check holds the
  flops' SE pins instead on the block side.
* The SRAM timing views are typical only, so every figure through an SRAM,
  in the views too, is an estimate.
* The views are written from the flow's own extraction, whose single rule
  set equals the sign-off's. The correlation runs in ``make
  project-checks``, not in CI, because it needs the routed builds.

Release 1.1
===========

Release 1.1 adds a 1 GHz speed grade to the two revisions of release 1.0.
All three are rebuilt from this repository and signed off, each against its
level's limits.

==============  ====================================  ==========================  ==========
Build           Built by                              Sign-off configuration      Core clock
==============  ====================================  ==========================  ==========
base            ``make final``, from the frozen RTL   ``signoff/wfu.toml``        1.111 ns
ECO             ``make eco-revision``, a script on    ``signoff/wfu_eco.toml``    1.111 ns
                the base's routed database
speed grade     ``make wfu_1g``, from the frozen      ``signoff/wfu_1g.toml``     1.000 ns
                RTL, on the base's outline, macros,
                grid and pin map
==============  ====================================  ==========================  ==========

The base and ECO revisions are release 1.0's, unchanged: their inputs are
the same, and rebuilt after the shared flow files changed for the speed
grade they gave the same DEF and netlists (run r12). The speed grade is
closed by implementation alone: synthesis at the new period and the base's
flow, with its own constraints and two settings of its own (the pin map put
in at the pin placer's step, and a deeper crossbar band). The speed-grade
section of :doc:`plan` gives the derivation and the result, and
:doc:`integration` its port budgets, insertion, skew and IR share.

Release run
-----------

The figures of release 1.1 come from run r14, ``make signoff`` from a clean
checkout of commit 0f71bcd with an empty build folder. It rebuilt the three
builds, ran the whole sign-off and the release bars of the three levels and
the project's checks of the three routed layouts, in 2 h 20 min with a peak
of 10.9 GB in one process.

=====================  ==================  ==================  ==================
Run                    ``wfu`` (base)      ``wfu_eco`` (ECO)   ``wfu_1g`` (1 GHz)
=====================  ==================  ==================  ==================
whole sign-off         SIGNOFF PASS, 30    SIGNOFF PASS, 31    SIGNOFF PASS, 31
``--release``          SIGNOFF PASS, 30    SIGNOFF PASS, 31    SIGNOFF PASS, 31
not applicable         frozen, antenna,    antenna, rebuilt,   antenna, rebuilt,
                       rebuilt, levels     levels              levels
project checks         pass                pass                pass
=====================  ==================  ==================  ==================

The record, faults and lock checks passed in every run. The speed grade's
figures are those of run r13: setup +27.1 ps at 1.000 ns, hold +9.2 ps,
78.5 mW on the workload, IR drop 1.10% and 0.99%. The base's and the ECO
revision's layouts are release 1.0's, and the speed grade's is run r13's,
file for file (the merged GDS aside, whose date fields differ). The
hand-off views of all three build with ``make views``.

Listed misses and weaknesses
----------------------------

No target is missed and the pending list is empty. Release 1.0's weaknesses
below hold for all three builds. For the speed grade also:

* Its setup margin is +27.1 ps at sign-off, on the commit pick, a chain of
  OA331 gates that the synthesis kept as a chain at 1.000 ns; the flow's own
  extraction reads +17.7 ps there.
* Hold at the fast corner is +9.2 ps, on a shift path into an SI pin.
* Its global route needed the deeper crossbar band to end without overflow;
  padding every cell by one site also did, and neither was tried on the base.
* Its views and its figures through the SRAMs are estimates, as for the base,
  because the SRAM views are typical only.

Release 1.0
===========

Release 1.0 delivers two revisions of the ``wfu`` block, both rebuilt from
this repository and both signed off against the same limits of the
specification.

==============  ====================================  =========================
Revision        Built by                              Sign-off configuration
==============  ====================================  =========================
base            ``make final``, from the frozen RTL   ``signoff/wfu.toml``
ECO             ``make eco-revision``, a script on    ``signoff/wfu_eco.toml``
                the base's routed database
==============  ====================================  =========================

The ECO revision moves the correction stream (``cor_valid``, ``cor_ready``,
``cor_data[63:0]``) from the east edge to the east half of the south edge, in
bit order, and meets the ECO budgets: correction outputs 555 ps (50%) and
ingest inputs 611 ps (55%). It adds 52 repeaters on the correction outputs,
moves and resizes no cell, and leaves the clock tree, the flops and the SRAMs
as they were. The ECO section of :doc:`plan` gives the derivation and
:doc:`integration` the pin maps and budgets of both revisions.

Release run
-----------

The figures of release 1.0 come from run r09, ``make signoff`` from a clean
checkout of commit 4e1d23a with an empty build folder. It rebuilt both
revisions, ran the whole sign-off and the release bars of both levels and
the project's checks of both routed revisions, in 1 h 29 min with a peak of
11.1 GB in one process.

=====================  ==========================  ==========================
Run                    ``wfu`` (base)              ``wfu_eco`` (ECO)
=====================  ==========================  ==========================
whole sign-off         SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
``--release``          SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
not applicable         frozen, antenna, rebuilt,   antenna, rebuilt, levels
                       levels
project checks         pass                        pass
=====================  ==========================  ==========================

Antenna does not apply because the kit has no antenna rules, rebuilt
because no committed view is compared, levels because the block has no
hardened partition, and frozen to the base because it is the start. The
record, faults and lock checks passed in every run. The hand-off views of
both revisions build with ``make views``. The record is in ``runs/``.

Listed misses and weaknesses
----------------------------

No target is missed and the pending list is empty. The following are known
and left as they are:

* Three mutants survive the sign-off's mutant check: an idle boundary SRAM's
  enable stuck at 1, a row crossbar order bit stuck at 0, and a matcher
  pipeline-empty term. The sign-off's bench sees only the ports, and none of
  the three changes them. The project's assertion run catches the first two
  when they are planted. No run catches the third, and the argument that no
  input reaches it rests on two rules that hold in the runs, not on every
  input (:doc:`verification`).
* On the boundary crossbar the bench reaches few contended cycles, and a
  planted fault in its grant order passed every run.
* The equivalence jobs treat an unknown of the RTL as don't-care. The one
  read that makes an unknown (the commit table at an index past its 28
  entries) is asserted in range in every bench run, not for every input.
* Hold at the fast corner is thin, +7.6 ps on ``scan_in[16]`` into the first
  flop of chain 16. :doc:`integration` gives the minimum input delay that the
  block assumes.
* The hand-off timing views leave out path exceptions given with ``-to`` and
  are of the functional mode only.
* The SRAM timing views are typical only, so every figure through an SRAM is
  an estimate.

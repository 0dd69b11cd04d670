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

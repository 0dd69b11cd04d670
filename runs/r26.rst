r26: release 1.3 from a clean checkout
======================================

Run r26 is ``make signoff`` on a fresh clone of commit 604ed63 with an empty
build folder. It rebuilt the base, the ECO revision, the speed grade and the
compact derivative, wrote the hand-off views of all four, ran the whole
sign-off of the four levels, the project's checks (``make -k
project-checks``) and the release bars of the four levels.

Every whole sign-off and every release bar ended in SIGNOFF PASS: ``wfu``
and ``wfu_compact`` with 31 checks, ``wfu_eco`` and ``wfu_1g`` with 32. The
``rebuilt`` check passed 7 of 7 on each level, ``faults`` 3 of 3, and
``record`` against runs r07, r08, r13 and r24. The DEF and netlists of the
base, the ECO revision and the speed grade have release 1.2's hashes, and
the derivative's those of run r24 (``r26_release.txt``); the committed views
equal those rebuilt.

The project's checks failed on the derivative twice. Its floorplan check
stopped at clock inverters on five scan chains, so the rest of its checks
did not run, and the views' correlation failed on five of its group
figures. Commit 58caeea corrects the chain trace, and run r25 passed every
check of the derivative on a layout with the same hashes. The correlation
miss is listed. ``make signoff`` exited non-zero for these, after the
release bars.

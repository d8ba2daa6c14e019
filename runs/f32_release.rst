..
   ----------------------------------------------------------------------------
   f32_release.rst
   Runs F32 and F33, the release bars of release 1.2
   ----------------------------------------------------------------------------

===================================================
Runs F32 and F33: the release bars of release 1.2
===================================================

Run F32 is ``signoff run signoff/mayapple_cac.toml --release -j 7 --out
build/signoff/release_mayapple_cac`` and run F33 ``signoff run
signoff/mayapple_cac_eco.toml --release -j 7 --out
build/signoff/release_mayapple_cac_eco``, on the build of runs F30 and F31
(a fresh clone of commit ``0e8fea6``). They ran side by side, each with its
own output folder, and not one after the other as runs F27 and F28 did, to
save time. No make ran on the build while they did, until run V14 started
in their last 15 and 20 minutes and wrote only its own views and hand-off
folders.
They took 56 and 61 minutes. The clone's ``runs/signoff.csv`` is the
committed one, since neither run F30, F31 nor these recorded. The lines of
the reports are these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2272 s                      (F32, revision A)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       13 of 13 items passed, 625 s                     (F33, revision B)
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac_eco: 31 passed; not applicable: rebuilt, levels, faults

Every release bar passed for both revisions, and both met the committed
record within 2% (18 of 18). As the command notes, a release of over 10,000
cells leaves out the kit's extra DRC rules, which runs F30 and F31 ran and
passed. Every figure line of run F32's report equals run F30's, and every
one of run F33's equals run F31's, but the simulators' run times. The
density runs are not part of the release bars; those of runs F30 and F31
stand, open on TM2.c alone for the chip. The report excerpts are
``runs/f32_report.txt`` and ``runs/f33_report.txt``.

..
   ----------------------------------------------------------------------------
   f27_release.rst
   Runs F27 and F28, the release bars of the first candidate
   ----------------------------------------------------------------------------

=========================================================
Runs F27 and F28: the release bars of the first candidate
=========================================================

Run F27 is ``signoff run signoff/mayapple_cac.toml --release -j 8`` and run
F28 ``signoff run signoff/mayapple_cac_eco.toml --release -j 12``, one after
the other on the build of runs F25 and F26 (a fresh clone of commit
``7945ba9``), each with its own output folder and nothing else writing to
the build. They took 25 and 17 minutes. The clone's ``runs/signoff.csv`` is
the committed one, since neither run F25, F26 nor these recorded. The lines
of the reports are these.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1090 s                      (F27, revision A)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       13 of 13 items passed, 237 s                     (F28, revision B)
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac_eco: 31 passed; not applicable: rebuilt, levels, faults

Every release bar passed for both revisions, and both met the committed
record within 2% (18 of 18). As the command notes, a release of over 10,000
cells leaves out the kit's extra DRC rules, which runs F25 and F26 ran and
passed. The figures equal those of runs F25 and F26 at every digit of the
reports' figure lines, and the RTL comparison of revision A rested 220 of
22,529 compare points on random cycles (270 in run F25). The density runs
are not part of the release bars; those of runs F25 and F26 stand, open on
TM2.c alone for the chip. The report excerpts are ``runs/f27_report.txt``
and ``runs/f28_report.txt``.

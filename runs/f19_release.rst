..
   ----------------------------------------------------------------------------
   f19_release.rst
   Run F19, the release bars on the build of run F18
   ----------------------------------------------------------------------------

==================================================
Run F19: the release bars on the build of run F18
==================================================

Run F19 is ``signoff run signoff/mayapple_cac.toml --release -j 12`` on the
build of run F18 (commit ``d524f76``), right after that run and before the
views, with its own output folder and nothing else writing to the build. It
took 20 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 971 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed, and the figures that run F18 recorded were met
within 2% (18 of 18). As the command notes, a release of over 10,000 cells
leaves out the kit's extra DRC rules, which run F18 ran and passed. The RTL
comparison rested 216 of 22,529 compare points on random cycles (270 in run
F18). The density run is not part of the release bars; run F18's stands,
open on TM2.c alone for the chip.

Run F18 had written the renewed figures into the clone's
``runs/signoff.csv``, which this run compared against. That file was then
restored to the commit's before the views (run V10), so that the hand-off
was gathered from an unchanged checkout; the renewed file is committed after
the release.

..
   ----------------------------------------------------------------------------
   f17_release.rst
   Run F17, the release bars on the build of run F16
   ----------------------------------------------------------------------------

==================================================
Run F17: the release bars on the build of run F16
==================================================

Run F17 is ``signoff run signoff/mayapple_cac.toml --release -j 12`` on the
build of run F16 (commit ``c252217``), right after that run and before the
views, with its own output folder and nothing else writing to the build. It
took 16 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 796 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passed, and the recorded figures of run F16 were met within
2% (18 of 18). As the command notes, a release of over 10,000 cells leaves
out the kit's extra DRC rules, which run F16 ran and passed. The density run
is not part of the release bars; run F16's stands, open on TM2.c alone for the
chip. Release 1.0 is commit ``f386925``, which keeps every input of this
build and changes only a rounding tolerance of the project's model check.

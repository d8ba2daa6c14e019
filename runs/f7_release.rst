..
   ----------------------------------------------------------------------------
   f7_release.rst
   Run F7, sign-off with the release bars
   ----------------------------------------------------------------------------

=========================================
Run F7: sign-off with the release bars
=========================================

Run F7 is ``signoff run signoff/mayapple_cac.toml --release -j 12`` on the
build of run F6, in the same clone of commit ``9cf8d9c``, with the
``runs/signoff.csv`` that run F6 had just recorded. The release bars fail
every open item and leave out the kit's extra DRC rules for a block of over
10,000 cells. The run took 18 minutes.

.. code-block:: text

   FAIL  drc          3 of 7 items passed
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
         fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' ...
         fail rule/M5Fil.h: 20 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL mayapple_cac (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Every check passes under the release bars but DRC, whose only failures are
the four density rules that are open on the sign-off pending list. The
record check holds every main figure within 2% of run F6. Release 1.0 is
therefore not made and no tag is set. It needs the density rules settled:
Metal5 and TopMetal2 at the chip's level or by a change of the reserved-track
rule, and Activ by more Activ in the rows of cells.

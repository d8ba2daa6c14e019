..
   ----------------------------------------------------------------------------
   f13_release.rst
   Run F13, sign-off with the release bars on the build of run F12
   ----------------------------------------------------------------------------

=====================================================================
Run F13: sign-off with the release bars on the build of run F12
=====================================================================

Run F13 is ``signoff run signoff/mayapple_cac.toml --release -j 12`` on the
build of run F12, in the same clone, after run V4, with the
``runs/signoff.csv`` that run F12 had just recorded. The release bars fail
every open item and leave out the kit's extra DRC rules for a block of over
10,000 cells. The run took 24 minutes. It repeats run F11, which was cut off
with its machine.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  drc          3 of 4 items passed, 1442 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1124.16, 866.46) in mayapple_cac [open: tool: ...]
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mayapple_cac (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Every check passes under the release bars but DRC, whose only failure is
TM2.c, the one item on the sign-off pending list, which a release does not
allow open. The record check holds every main figure of run F12 within its
bounds. Against run F7, the three density rules that the block could meet
itself, AFil.g, M5.j and M5Fil.h, now pass.

While the run was in its DRC, a forced remake of the layout picture rebuilt
every stage of the flow from synthesis to the final database in the same
build folder. Every file that the run reads came out byte for byte the same
(the synthesized netlist, the final DEF and netlist by their sha256), and the
GDS was not written again, so the run judged the build of run F12.

TM2.c is a fault of the sign-off command for this block, and
``make check-chip-layers`` stands in for it, so release 1.0 is made with it
open, as the README's release section states.

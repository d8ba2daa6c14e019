..
   ----------------------------------------------------------------------------
   f23_signoff.rst
   Run F23, revision B signed off and recorded
   ----------------------------------------------------------------------------

============================================
Run F23: revision B signed off and recorded
============================================

Run F23 is ``make signoff-eco SIGNOFF_ARGS='-j 8 --record'
DENSITY_ARGS='-j 4'`` at commit ``d7f2582`` in the clone of run F22, on its
build. Revision A's stages ran again for their changed scripts and gave the
same final DEF, so the GDS stood. The run then made revision B: the ECO
stage (its final DEF equal to that of run M1's third attempt), the GDS with
revision A's base-layer fill, the layout and clock checks, the scan shift,
revision B's synthesis, bench and four-state runs, the equivalence of the
ECO's netlist with revision B's RTL, and the sign-off of
``signoff/mayapple_cac_eco.toml`` with the density rules beside it. It took
61 minutes and make's exit status was 0.

.. code-block:: text

   eco: 15 nets changed, 49 beside them routed again, 54402 held
   clock: insertion_ns     2.526 (at most 2.700) PASS
   clock: skew_ns          0.424 (at most 0.600) PASS
   spares: pass  used                   4 spares in use as listed, the rest free
   scan shift: PASS (8 chains, 1 s)
   bench sim: PASS (12 runs)
   fourstate: PASS (6147 output checks, 0 s)
   PASS  frozen       13 of 13 items passed, 215 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS mayapple_cac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 2580 s        (density run, TM2.c)

Revision B ends SIGNOFF PASS, and the equivalence check found the ECO's
netlist equivalent to revision B's RTL (its log line is left out here, since
it names the tool; ``tools/`` holds the tools' own messages). The frozen
check finds placement, base layers, clock tree, ports, pins, pin order,
outline and every shape on Via3 to TopMetal1 unchanged from revision A's
final DEF, with no cell added, removed, moved or resized and 45 nets
rerouted, as the goals hold. The density run is open on TM2.c alone, as
revision A's. The record was renewed for revision B (``--record``), which is
why the record check is not applicable in this run. The lock check counts
one item for revision B, the copy of the locked limits, since no limits file
is locked under revision B's own name and its configuration includes
revision A's.

.. table:: Run F23 (revision B) against run F22 (revision A)

   ==============================  ============  ============
   Figure                          F22 (A)       F23 (B)
   ==============================  ============  ============
   Setup, worst                    +0.731 ns     +0.731 ns
   Hold, worst                     +0.131 ns     +0.131 ns
   Power                           68.43 mW      68.43 mW
   Cell area                       916,836 um2   916,836 um2
   Placed cells, final             55,213        55,213
   Static IR drop, worst rail      0.124%        0.124%
   Insertion delay, slow, fill     2.526 ns      2.526 ns
   Skew, slow, fill                0.424 ns      0.424 ns
   Mutants, all and control        29/30, 19/20  29/30, 19/20
   ==============================  ============  ============

The figures agree to the digits shown because the change adds four gates'
worth of load to short nets far from the worst paths. The report excerpt is
``runs/f23_report.txt``, and the pictures of revision B and of the wires that
the ECO routed again are ``runs/f23_final.png`` and ``runs/m1_eco_wires.png``.

.. image:: m1_eco_wires.png
   :width: 400
   :alt: Nets routed again by the metal-only change, run F23

Not checked in this run: revision B's views (run on the spares layout in
development, every check passing, with a tree that had changes), and a
release run of revision B without ``--record``.

..
   ----------------------------------------------------------------------------
   f2_signoff.rst
   Run F2, rebuild and second whole sign-off
   ----------------------------------------------------------------------------

============================================
Run F2: rebuild and second whole sign-off
============================================

Run F2 rebuilt the block from an empty build folder on commit ``c5763a7`` and
then ran the whole ``signoff`` in both modes with ``--record``. The layout's
inputs were unchanged since run R2, so the rebuild (R3 in the runs table)
reproduced its layout: the synthesized netlist was byte-identical to the one
before the bench change, and the project's checks read the same figures.

.. table:: Project checks of the rebuilt layout (R3)

   ==========================================  ======================  =========
   Figure                                      Value                   Target
   ==========================================  ======================  =========
   Pixel-clock insertion delay, final          2.301 ns                ≤ 2.7
   Pixel-clock skew, final                     0.440 ns                ≤ 0.6
   Trunk wire on Metal4 and Metal5, final      99.9%                   ≥ 95%
   Reserved-track violations, final            0 (102,654 shapes)      0
   Padding violations, final                   0 (12,718 cells)        0
   Floorplan and scan checks, placed           11 of 11 passed
   ==========================================  ======================  =========

The synthesis, placement, routing and GDS took 79 s at eight threads. With
the core size then frozen at 2228.16 x 1712.34 um in the floorplan settings,
a second rebuild gave the same floorplan and final DEF, byte for byte.

Every sign-off check passed. The verdict was FAIL only because three rows of
the pending list (``gatesim``, ``rtl`` and the record) had nothing left to
fail under them, and the sign-off command fails a stale row:

.. code-block:: text

   FAIL  gatesim      22 of 23 items passed, 587 s
           fail pending/*: nothing fails under the pending row mayapple_cac:gatesim: remove the row
   FAIL  rtl          7 of 8 items passed, 758 s
           fail pending/*: nothing fails under the pending row mayapple_cac:rtl: remove the row
           note: not a full proof: 214 of 22565 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 821 s
   PASS  drc          3 of 3 items passed, 1853 s
           note: density was not checked
   SIGNOFF FAIL mayapple_cac (not signed off): 27 passed; failed: gatesim, rtl, record

The rows were removed, and runs F3 to F5 repeat the whole run with the same
layout figures. The recorded figures and the report excerpt are those of the
latest recorded run in the runs table.

Three notes of the report are weaknesses, not failures, and stand in the
README's open items. The ``rtl`` comparison rests 214 of its 22,565 compare
points, the coordinate generator's blue x stage, on 20,000 random cycles
instead of a proof. The deck's density rules were not run, because the
configuration does not ask for them. Four mutants survived (13, 27, 93 and
105); the bars of 85% and 70% were met with 93.3% and 90%. Later bench
checks catch 13 and 93, and the other two are reached by no input, as the
Mayapple-CAC verification document explains.

The density rules were then run alone on the block's GDS with the kit's own
deck (its density option, nine minutes on three threads). Twelve rules fail,
all of them density minimums, because the block carries no metal or Activ
fill:

.. table:: Density rules that fail on the block alone

   ============================================  ==========  ==========
   Rule                                          Minimum     Markers
   ============================================  ==========  ==========
   Global density, Activ and Metal1 to Metal5    35%         1 each
   Global density, TopMetal2                     25%         1
   Metal1 coverage in any 800 x 800 um window    25%         2
   Metal2 to Metal5 coverage, same windows       25%         20 each
   ============================================  ==========  ==========

Fill is left to the chip's top level, which streams the block flat. The
block's own empty TopMetal2 is by the plan.

..
   ----------------------------------------------------------------------------
   f22_signoff.rst
   Run F22, revision A with spare cells from a clean checkout
   ----------------------------------------------------------------------------

==========================================================
Run F22: revision A with spare cells from a clean checkout
==========================================================

Run F22 is ``make signoff SIGNOFF_ARGS='-j 8' DENSITY_ARGS='-j 4'`` on a
fresh clone of commit ``3df226f`` with an empty build folder and the locked
limits beside it, without ``--record``. It rebuilt revision A with its spare
cells and the rebalanced clock tree, passed every project check, and ended
with every check of the sign-off passing but the record. The run took 100
minutes. Its final DEF equals, byte for byte, that of run C3.

.. code-block:: text

   clock: insertion_ns     2.526 (at most 2.700) PASS
   clock: skew_ns          0.424 (at most 0.600) PASS
   clock: trunk_share      0.997 (at least 0.950) PASS
   spares: PASS
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  drc          3 of 3 items passed, 3285 s
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 9.1684e+05, recorded as 8.916e+05 (within 1.78e+04)
           fail power_mw: 68.426, recorded as 66.395 (within 1.33)
   SIGNOFF FAIL mayapple_cac (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 2953 s        (density run, TM2.c)

The record fails as it should: the committed record is that of release 1.1,
and the spares move cell area by +2.8% and power by +3.1%, beyond the bar's
2%. A release renews it with ``--record`` (run F24). The main figures are
given in the following table.

.. table:: Run F22 against run F18

   ==============================  ============  ============
   Figure                          F18           F22
   ==============================  ============  ============
   Setup, worst                    +0.793 ns     +0.731 ns
   Hold, worst                     +0.142 ns     +0.131 ns
   Power                           66.39 mW      68.43 mW
   Clock network power             16.5 mW       18.15 mW
   Cell area                       891,605 um2   916,836 um2
   Placed cells, final             53,090        55,213
   Utilization                     54.84%        55.50%
   Static IR drop, worst rail      0.124%        0.124%
   Insertion delay, slow, fill     2.465 ns      2.526 ns
   Skew, slow, fill                0.469 ns      0.424 ns
   Density run                     TM2.c open    TM2.c open
   ==============================  ============  ============

The report of this run's sign-off was emptied by run F24, which used the
same output folder; the lines above are from the run's log.

.. image:: f22_final.png
   :width: 600
   :alt: Revision A with spare cells, run F22
